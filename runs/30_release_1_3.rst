Run 30: release 1.3 sign-off from a clean clone
================================================

Run 30 cloned commit ``cd89f45`` beside the project's checkout on 23 December 2026, into an
empty build folder, and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. It rebuilt
both levels, signed off the lane and then the top, and ran the project's checks on both
beside the sign-off. Once the lane's sign-off had recorded its figures, the lane's release
run ran on the same build::

   signoff run signoff/tse_lane.toml --release -j 6 --out build/signoff/lane.release

The layouts of the clone equal those of the project's own build of the same sources (equal
SHA-256 of ``final.def`` and ``final.v`` at both levels), which run 29's trials 8 and 12
made, so the trial figures of run 29 are the release's.

Attempts before this one
------------------------

Four earlier clean clones of the release candidate were stopped when a check or a trial
beside them showed a fault. Each fault was mended before the next clone:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Commit
     - Fault
     - Mended by
   * - ``3d366e5``
     - ``make handoff`` left out the spare-cell lists
     - ``564d65f``: each level's ``LEVEL_spares.rpt`` in the hand-off
   * - ``564d65f``
     - The reset path test's broken copy, with pclk cut to 3 ns, passed on
       ``presetn`` to ``irq`` (2.218 ns), since the interrupt in the RTL made that path
       shorter
     - ``ea5fb9a``: the test cuts pclk to 1.5 ns and sees both paths fail
   * - ``ea5fb9a``
     - The lane's sign-off failed ``gatesim`` on all 22 items: from one random start,
       ``a_irq_presetn_low_at_once`` saw ``irq`` high 0.05 ns after ``presetn`` asserted.
       The lane's gate-level runs start the top's RTL from random states, and in this one
       the APB reset synchronizer started low, so the reset never fell at the pin
       register and its clear never fired
     - ``606c072``: ``irq`` is the pin register's AND with the APB reset
   * - ``606c072``
     - That change moved the top's placement, and a trial of it gave 401,240 um2 of cells,
       over the goal of 395,000 (run 29, trial 10)
     - ``898455a``: the top placed at a target density of 0.85 (run 29, trial 12)

CI of ``3d366e5`` also failed once: the mutant proof ``lane_104`` ran out of its 600 s on a
machine shared with two sign-off runs. ``c3070b2`` gives it 900 s, and it then decided in
9 minutes 48 seconds on the same load. CI of ``c3070b2`` passed all 19 steps in 1,032 s
beside this run, and CI of ``8079a79``, with only documents and the run record changed
since, passed all 19 in 711 s on an idle machine.

Verdicts
--------

``make signoff`` ended with exit status 0 after 2 hours 11 minutes (06:52 to 09:04 UTC), on
a machine shared with a CI run during the lane's sign-off and with the lane's release run
during the top's::

   SIGNOFF PASS tse_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mancos_tse: 30 passed; not applicable: frozen, rebuilt, faults, record

The lock, the goals and, at the top, the levels were judged: the goals of cell area, die
area and the top's power passed at both levels. ``record`` wrote ``runs/signoff.csv`` with
the release's figures. The lane's release run on the same build took 28 minutes::

   SIGNOFF PASS tse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's release run (``signoff run signoff/mancos_tse.toml --release -j 6 --out
build/signoff/top.release``) started at 09:03, once the top's figures were recorded. Its
sign-off takes over an hour, most of it in the DRC deck, and it was stopped after five
minutes so that CI had the machine, so it stays open.

Every project check of ``make signoff`` passed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Hand-off views read back (``make views-check`` and its test)
     - 28 of 28 at each level; the test sees four broken copies fail
   * - Scan shift and four-state start, routed netlists
     - every chain of both levels shifts, the spare flops on theirs; no control output of
       the top, ``irq`` among them, is unknown after reset
   * - Flat timing, both modes, slow and fast corners
     - setup +0.865 ns, hold +0.052 ns, 0 endpoints failing
   * - Clock insertion and skew, slow corner
     - clk_srch 3.391 ns at ``spare_g03_flop_0``, skew 0.606 ns; clk_fill 3.046 ns, skew
       0.232 ns; clk_seq 3.053 ns, skew 0.240 ns; ratio skew 0.333 ns at most
   * - Lane utilization
     - 56.3%, in the band of 55.0% to 57.0%
   * - Crosstalk estimate, func at the slow / fast corner
     - lane +0.020 / +0.007 ns, top +0.125 / +0.071 ns (setup / hold)
   * - Density, 2 points inside every window
     - lowest layer Metal3 37.83% in the lane, Activ 37.72% at the top
   * - Latency, SRAM read to the sequence unit
     - 12 clk_srch edges at worst, limit 16
   * - Reset paths, slow corner
     - ``rst_n`` to the synchronizer's first stage 3.271 ns (bound 19.662 ns), ``presetn``
       to ``irq`` 2.005 ns (bound 20 ns); the test sees both fail at a pclk of 1.5 ns
   * - Cells by kind (``make sizes``)
     - no buffer behind a tie cell at either level
   * - Supply current density
     - every supply segment within its limit at both levels
   * - Power by group and unit (``make power-groups``)
     - both tables add up to the sign-off's figures

Release 1.3 against releases 1.1 and 1.2
----------------------------------------

Release 1.1's and 1.2's figures are run 27's sign-off of their layouts. Slacks are setup /
hold in ns from the sign-off, worst over every clock; power is on the workload at the
typical corner, the top's with each lane at its own run's figure.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Lane ``tse_lane``
     - Release 1.1 and 1.2
     - Release 1.3
     - Change
   * - Placed cells / cell area (um2)
     - 39,157 / 707,306
     - 34,729 / 675,790
     - -4.5%
   * - Die (um) / area (um2)
     - 1,159.68 x 1,617.84 / 1,876,177
     - 1,143.84 x 1,595.16 / 1,824,608
     - -2.7%
   * - Utilization of the core less the SRAMs
     - 56.5%
     - 56.3%
     -
   * - Power: SRAMs, clock network, registers, logic (mW)
     - 5.915, 7.109, 17.747, 6.879
     - 5.915, 5.466, 13.782, 6.323
     -
   * - Power, total (mW)
     - 37.649
     - 31.485
     - -16.4%
   * - func: slow, typical, fast
     - +0.712 / +0.339, +1.131 / +0.188, +1.368 / +0.109
     - +0.495 / +0.393, +1.000 / +0.232, +1.301 / +0.130
     -
   * - scan_shift: slow, typical, fast
     - +12.820 / +0.339, +13.644 / +0.186, +14.058 / +0.108
     - +12.800 / +0.393, +13.598 / +0.232, +14.031 / +0.130
     -
   * - Clock insertion / skew (ns)
     - 1.648 / 0.231
     - 1.727 / 0.141
     -
   * - Static IR drop
     - 0.067%
     - 0.070%
     -
   * - DRC violations
     - 0
     - 0
     -

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Top ``mancos_tse``
     - Release 1.1 / 1.2
     - Release 1.3
     - Change against 1.2
   * - Placed cells
     - 20,259 / 20,379
     - 17,139
     - -15.9%
   * - Cell area (um2)
     - 416,040 / 418,263
     - 393,253
     - -6.0%
   * - Die (um) / area (um2)
     - 4,845.12 x 1,939.14 / 9,395,366
     - 4,781.76 x 1,912.68 / 9,145,977
     - -2.7%
   * - Power: lanes, clock network, registers, logic (mW)
     - 150.597, 3.675, 8.299, 0.754 (1.2)
     - 125.942, 3.734, 7.919, 0.700
     -
   * - Power, total (mW)
     - 163.195 / 163.325
     - 138.296
     - -15.3%
   * - func: slow, typical, fast
     - +0.637 / +0.388, +1.607 / +0.222, +2.171 / +0.100 (1.2)
     - +1.011 / +0.407, +2.094 / +0.236, +2.523 / +0.136
     -
   * - scan_shift: slow, typical, fast
     - +16.742 / +0.388, +19.043 / +0.222, +20.337 / +0.100 (1.2)
     - +15.994 / +0.407, +18.697 / +0.236, +20.096 / +0.136
     -
   * - Clock insertion / skew (ns)
     - 3.038 / 0.384 (1.2)
     - 2.994 / 0.525
     -
   * - Static IR drop
     - 0.292%
     - 0.301%
     -
   * - DRC violations
     - 0
     - 0
     -

Run 29 gives the cells by kind against release 1.1 (its trial 8 lane and trial 12 top are
this layout). The lane's power fell by 6.2 mW, mostly in the registers (17.747 to 13.782
mW) and the clock network (7.109 to 5.466 mW), where the clock gates stop the held
registers; the decoder alone fell from 8.950 to 5.716 mW and the reader from 2.938 to
1.934 mW. The top's power follows the lanes'.

Margins as built
----------------

``flow/settings/kit.tcl`` sets ``hold_margin`` to 0.10 ns for the repair after the tree and
on the global routes, and both levels' settings set ``coupled_hold_margin`` to 0.08 ns for
the repair after routing with switching neighbours, as the plan states (Plan, "Repair
margins"; design review, row B4).

Release 1.2 rebuilt
-------------------

A clean clone of ``12bbbe4`` with an empty build folder ran ``make handoff THREADS=4`` on
the same day. Its ``final.def`` and ``final.v`` have the same SHA-256 as run 27's at all
three levels (the lane, release 1.1's top and the ECO's top), and its hand-off views,
netlists, parasitics and constraints are the same files. Its GDS streams differ from run
27's only in the timestamps of their structures (1,752 bytes of the lane's 65 MB), which
the stream writer sets at writing. This covers design review row B5.

Open
----

* The top's release run was stopped before it ended and stays to be run.
* The top has 1,747 um2 under its goal of 395,000 um2, less than the 4,000 to 7,000 um2 by
  which small changes moved it in run 29. A change of the top's RTL or layout must check
  the goal again.
* The lane's crosstalk estimate is +0.020 ns setup and +0.007 ns hold, the top's latest
  clk_srch sink is a spare flop in the fill column (3.391 ns of insertion, within 5.1 ns),
  and the skew of clk_srch is 0.606 ns against 0.8 ns.
