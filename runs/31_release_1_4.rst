Run 31: release 1.4, the decoder's block-127 mend laid out and signed off
==========================================================================

Run 31 took the decoder's mend for a last segment of 127 beats through a new layout of both
levels and a sign-off from a clean clone. Release 1.3's spare cells could have carried the
mend as a metal-only change, but both levels lay out again in about five minutes on this
machine, so a new run was simpler than an ECO and leaves no patch to carry.

The fault and the case
----------------------

A lane whose data ended at (126, 63) of a last segment of 127 beats, on a record boundary
and without an end-of-data marker, reported no format error. Two branches of the decoder's
segment end, ``in_block_127`` and ``beyond_1``, applied the block-127 rule to a block 127
that was never delivered. The reference model had the same fault. Commit ``4e19a59`` mends
both, and adds the generated case ``truncated``, whose lane 0 reaches ``beyond_1`` (a
16-byte last record in the final word) and lane 1 ``in_block_127`` (a 64-byte last record
from (125, 63), which leaves the loop before the final word). The bench entry
``+test=straddle +seed=4``, which runs the case:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - RTL
     - Result
     - ``STATUS`` of ``truncated``
   * - Release 1.3 (``b256a64``)
     - FAIL
     - 0x03e, expected 0x0fe
   * - Mended, ``in_block_127`` branch left unmended
     - FAIL
     - 0x07e
   * - Mended, ``beyond_1`` branch left unmended
     - FAIL
     - 0x0be
   * - Mended (``4e19a59``)
     - PASS
     -

::

   44520000 ERROR: case truncated: STATUS 0x03e, expected 0x0fe
   BENCH FAIL: 1 errors in test straddle
   ...
   45150000 case truncated: STATUS, MATCH_COUNT and RESULT_COUNT checked
   BENCH PASS

The model's self-check of the rule failed on the old ``decode_segment`` ("127 beats to
(126, 63) without an end marker", "truncated case: LANE_ERROR 0x0") and passes on the mended
one. Every other case file came out of the generator unchanged.

Layout closure
--------------

The first layout of the mended RTL, with release 1.3's flow, missed the router's timing
with switching neighbours at both levels, which the crosstalk estimate judges:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout (``10_route_detail_timing.rpt``, clk_srch)
     - Lane setup / hold, slow; hold, fast (ns)
     - Top setup / hold (ns)
   * - Release 1.3's flow
     - +0.012 / -0.033; -0.002
     - -0.127 / +0.073
   * - The rounds extract every net exactly (lane trial)
     - +0.056 / +0.018; -0.002
     - not run
   * - And the repair of slew and load before the rounds (lane trial)
     - +0.060 / +0.145; +0.040
     - not run
   * - And the top's fill guard at 0.8 ns (``79c0d0e``, the release)
     - +0.060 / +0.145; +0.040
     - +0.137 / +0.079 (clk_fill +0.138 / +0.079)

Lane. The misses were hold into the SRAMs' data and address pins, for example
``u_fill_writer.wr_data[35]`` to ``u_bank.u_sram2.u_macro/A_DIN[35]`` at -0.03 ns against
the SRAM's hold time of 0.78 ns at the slow corner. The routed lane with its metal fill taken
off read +0.328 ns setup and -0.051 ns hold, so the fill did not cause them. The repair's
rounds had ended at +0.081 ns of hold, on parasitics that price only the nets that can
decide timing exactly and the rest quickly, and the repair of slew and load that followed
them sized drivers on those paths without timing them again. With exact extraction in the
rounds the slow corner came to +0.018 ns, and with the repair of slew and load moved ahead
of the rounds both corners met (commits ``ec00e64`` and ``79c0d0e``).

Top. The one setup miss was ``scan_in[1]`` to ``u_lane0/scan_in[1]`` in func mode, through
three repair buffers on a long wire. Timed with and without the fill on the same routes:

::

   with fill     rebuffer3468/X (sg13g2_buf_1)  cap 0.094  delay 1.174   slack -0.127
   without fill  rebuffer3468/X (sg13g2_buf_1)  cap 0.065  delay 0.841   slack +0.606

The path had +0.606 ns before fill, just outside the guard of 0.6 ns that keeps fill away
from the wires of near-critical paths, and the fill took 0.73 ns from it. A guard of 0.8 ns
spares 255 paths' nets (614 nets, against 72 paths before), and the top ends at +0.137 ns.

Both levels' layouts from the clean clone equal those of the project's build of the same
commit (equal SHA-256 of ``final.def`` and ``final.v`` at both levels).

Cells by kind
-------------

From ``make sizes`` on the release layout (cells / um2):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Kind
     - Lane, release 1.3 → 1.4
     - Top, release 1.3 → 1.4
   * - Fanout and slew buffers
     - 4,464 / 33,038 → 4,531 / 33,946
     - 2,102 / 16,696 → 2,425 / 20,441
   * - Buffers behind tie cells
     - 0 → 0
     - 0 → 0
   * - Tie cells
     - 713 / 5,175 → 703 / 5,102
     - 460 / 3,339 → 465 / 3,375
   * - Hold cells (delay cells and others)
     - 2,883 / 31,338 → 3,178 / 31,754
     - 2,368 / 27,152 → 2,170 / 23,453
   * - Antenna cells
     - 677 → 683
     - 384 / 2,090 → 351 / 1,911
   * - Spare cells
     - 288 / 3,767 → 288 / 3,769
     - 288 / 3,767 → 288 / 3,769
   * - Placed cells
     - 34,729 / 675,790 → 35,168 / 677,842
     - 17,139 / 393,253 → 17,181 / 394,716

The top has 284 um2 under its goal of 395,000 um2.

Sign-off from a clean clone
---------------------------

A clean clone of ``4662412`` beside the project's checkout, with an empty build folder,
ran ``make signoff THREADS=8 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` on 23 December 2026.
It rebuilt both levels, signed off the lane and then the top, ran the project's checks
beside them, and exited with status 0 after 56 minutes 45 seconds (19:30 to 20:27 UTC)::

   SIGNOFF PASS tse_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mancos_tse: 30 passed; not applicable: frozen, rebuilt, faults, record

The lock, the goals and, at the top, the levels were judged, and ``record`` wrote
``runs/signoff.csv``. The release runs followed on the same build, one at a time::

   signoff run signoff/tse_lane.toml --release -j 12 --out build/signoff/lane.release
   signoff run signoff/mancos_tse.toml --release -j 12 --out build/signoff/top.release

They passed in 8 minutes 38 seconds and 30 minutes 22 seconds::

   SIGNOFF PASS tse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mancos_tse: 31 passed; not applicable: frozen, rebuilt, faults

Every project check of ``make signoff`` passed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Hand-off views read back (``make views-check`` and its test)
     - 28 of 28 at each level; the test sees its broken copies fail
   * - Scan shift and four-state start, routed netlists
     - every chain of both levels shifts, the spare flops on theirs; no control output of
       the top, ``irq`` among them, is unknown after reset
   * - Flat timing, both modes, slow and fast corners
     - setup +0.788 ns (func, slow), hold +0.037 ns (fast), 0 endpoints failing
   * - Clock insertion and skew, slow corner
     - clk_srch 3.371 ns at ``u_lane2/u_reader.read_data3[9]``, skew 0.478 ns; clk_fill
       3.070 ns, skew 0.251 ns; clk_seq 3.050 ns, skew 0.192 ns; ratio skew 0.397 ns at
       most
   * - Clock insertion, fast corner
     - clk_srch 1.567 ns, clk_fill 1.321 ns, clk_seq 1.301 ns; skew 0.288, 0.107 and 0.081 ns
   * - Lane utilization
     - 56.5%, in the band of 55.0% to 57.0%
   * - Crosstalk estimate, func at the slow / fast corner (setup / hold)
     - lane +0.060 / +0.040 ns, top +0.137 / +0.074 ns; scan_shift hold lane +0.014 ns,
       top +0.065 ns
   * - Density, 2 points inside every window
     - lowest layer Metal3 37.59% in the lane, Activ 37.71% at the top
   * - Latency, SRAM read to the sequence unit
     - 12 clk_srch edges at worst, limit 16
   * - Reset paths, slow corner
     - ``rst_n`` to the synchronizer's first stage 2.214 ns (bound 19.662 ns), ``presetn``
       to ``irq`` 2.119 ns (bound 20 ns); the test sees both fail at a pclk of 1.5 ns
   * - Cells by kind (``make sizes``)
     - no buffer behind a tie cell at either level
   * - Supply current density
     - every supply segment within its limit at both levels
   * - Power by group and unit (``make power-groups``)
     - both tables add up to the sign-off's figures

The kit's density deck, run by ``make density``, reports rule TM2.c at the lane, which has
no TopMetal2 of its own; the check judges that layer at the top only, as in run 30.

The clock insertion figures are those that ``doc/integration.rst`` gives the chip team
(``build/mancos_tse/clock_tree/slow.rpt`` and ``fast.rpt``, latest register or SRAM of
each clock).

Release 1.4 against release 1.3
--------------------------------

Slacks are setup / hold in ns from the sign-off, worst over every clock; power is on the
workload at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Lane ``tse_lane``
     - Release 1.3 (run 30)
     - Release 1.4
     - Change
   * - Placed cells / cell area (um2)
     - 34,729 / 675,790
     - 35,168 / 677,842
     - +0.3%
   * - Die (um)
     - 1,143.84 x 1,595.16
     - 1,143.84 x 1,595.16
     -
   * - Utilization of the core less the SRAMs
     - 56.3%
     - 56.5%
     -
   * - Power: SRAMs, clock network, registers, logic (mW)
     - 5.915, 5.466, 13.782, 6.323
     - 5.915, 5.284, 13.819, 6.383
     -
   * - Power, total (mW)
     - 31.485
     - 31.401
     - -0.3%
   * - func: slow, typical, fast
     - +0.495 / +0.393, +1.000 / +0.232, +1.301 / +0.130
     - +0.738 / +0.385, +1.186 / +0.222, +1.407 / +0.120
     -
   * - scan_shift: slow, typical, fast
     - +12.800 / +0.393, +13.598 / +0.232, +14.031 / +0.130
     - +12.804 / +0.381, +13.623 / +0.219, +14.049 / +0.120
     -
   * - Clock insertion / skew (ns)
     - 1.727 / 0.141
     - 1.546 / 0.225
     -
   * - Static IR drop
     - 0.070%
     - 0.044%
     -
   * - DRC violations
     - 0
     - 0
     -

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Top ``mancos_tse``
     - Release 1.3 (run 30)
     - Release 1.4
     - Change
   * - Placed cells / cell area (um2)
     - 17,139 / 393,253
     - 17,181 / 394,715
     - +0.4%
   * - Die (um)
     - 4,781.76 x 1,912.68
     - 4,781.76 x 1,912.68
     -
   * - Power: lanes, clock network, registers, logic (mW)
     - 125.942, 3.734, 7.919, 0.700
     - 125.605, 3.763, 7.943, 0.753
     -
   * - Power, total (mW)
     - 138.296
     - 138.064
     - -0.2%
   * - func: slow, typical, fast
     - +1.011 / +0.407, +2.094 / +0.236, +2.523 / +0.136
     - +0.683 / +0.385, +1.801 / +0.222, +2.409 / +0.126
     -
   * - scan_shift: slow, typical, fast
     - +15.994 / +0.407, +18.697 / +0.236, +20.096 / +0.136
     - +15.989 / +0.385, +18.579 / +0.216, +20.032 / +0.126
     -
   * - Clock insertion / skew (ns)
     - 2.994 / 0.525
     - 3.005 / 0.282
     -
   * - Static IR drop
     - 0.301%
     - 0.269%
     -
   * - DRC violations
     - 0
     - 0
     -

Insertion and skew in these tables are the sign-off's own figures, which differ in method
from the project's clock tree check above.

CI
--

``.ci/run`` on a clean clone of ``8e95eb0`` with an empty ``HOME``, on an idle machine after
the release runs, passed all 19 steps in 536 s.

Open
----

* The top has 284 um2 under its goal of 395,000 um2 (394,715 um2 in the sign-off). Any
  change of the top's RTL or layout must check the goal again.
* The lane's crosstalk estimate holds +0.014 ns of hold in scan_shift at the fast corner,
  the thinnest margin of the run.
* The sign-off's mutant check leaves lane 29, 92, 95 and 101 and top 0, 26 and 101 alive, the
  same mutants as in run 30. Lane 101 (``state == WAIT`` stuck at 1 in the decoder's
  segment error) is the mutant that the proof ``lane_104`` covers; that proof passed again
  on the mended decoder.
