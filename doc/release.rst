Mancos-TSE releases
===================

Release 1.4 is the Mancos-TSE block that a chip team integrates: the top ``mancos_tse``
with its four copies of the lane ``tse_lane``, in IHP SG13G2 at 120 MHz. It is release 1.3
with one decoder fault mended and both levels laid out again on release 1.3's outline.
Release 1.4 is commit ``4662412``, signed off by run 31 at both levels with every project
check passing, and its release runs passed at both levels. Release 1.3 (commit
``cd89f45``, run 30), release 1.2 (commit ``12bbbe4``, run 27) and release 1.1 (commit
``dbdc767``, runs 22 and 23) are kept below as they were released.

Release 1.4
-----------

What changed
~~~~~~~~~~~~

A lane whose data ended on a record boundary at (126, 63) of a last segment of 127 beats,
without an end-of-data marker, reported no format error, although the next header position
(127, 1) was never delivered. The decoder now sets ``LANE_ERROR`` there, and ``ERROR_IRQ``
where it is enabled. A last segment of 128 beats ends without an error at a header position
in block 127 or at (128, 1), as before. The reference model has the same mend, and the
testbench runs the new case ``truncated`` in its straddle test. Ports, registers and every
other behaviour are release 1.3's.

Both levels were laid out again from the mended RTL. The repair after routing now extracts
every net exactly in its rounds and follows the repair of slew and load instead of coming
before it, and the top keeps metal fill away from the wires of every path within 0.8 ns of
setup (0.6 ns before). Without these the new layout missed the router's timing with
switching neighbours by 0.033 ns of hold in the lane and 0.127 ns of setup at the top (run
31). Outlines, pins, spare cells and goals are release 1.3's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (run 30)
     - Release 1.4 (run 31)
   * - Lane cell area (goal 690,000 um2)
     - 675,790 um2
     - 677,842 um2
   * - Top cell area (goal 395,000 um2)
     - 393,253 um2
     - 394,715 um2
   * - Power on the workload (goal 163.3 mW)
     - 138.3 mW
     - 138.1 mW
   * - Lane sign-off, worst setup / hold
     - +0.495 / +0.130 ns
     - +0.738 / +0.120 ns
   * - Top sign-off, worst setup / hold
     - +1.011 / +0.136 ns
     - +0.683 / +0.126 ns
   * - Flat timing, worst setup / hold
     - +0.865 / +0.052 ns
     - +0.788 / +0.037 ns
   * - Crosstalk estimate in func, lane / top (setup / hold)
     - +0.020 / +0.007, +0.125 / +0.071 ns
     - +0.060 / +0.040, +0.137 / +0.074 ns

Contents
~~~~~~~~

``make handoff`` writes the same files as for release 1.3, from the new layouts.

Known limits of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top has 284 um2 under its cell area goal of 395,000 um2. A change of the top's RTL or
  layout must check the goal again.
* The known limits of release 1.3 below still hold, except its figures of margin and
  survivors: the sign-off's mutant check leaves lane 29, 92, 95 and 101 and top 0, 26 and
  101 alive, and run 31 gives the crosstalk margins.

Release 1.3
-----------

Release 1.3 is commit ``cd89f45``, signed off by run 30 at both levels with every project
check passing; the lane's release run passed and the top's was not run to its end.

What changed
~~~~~~~~~~~~

The interrupt of release 1.2 is folded into the RTL, the testbench, the cases and the top's
functional constraints, so both levels are built from one set of sources and the ECO's
patches, stage and sign-off configuration are gone. ``irq`` has its own port budget in the
locked top limits (10 ns output on pclk in func, as the APB outputs). The ports, registers
and cycle behaviour are release 1.2's.

Release 1.1's layout added 37% to the lane's cells and 82% to the top's, mostly fanout,
hold and tie buffers and antenna cells, and the base had no spare cells. Release 1.3 takes
each cause in turn (``doc/plan.rst``, section "Release 1.3"):

* Registers that share an enable across 8 bits or more sit behind clock gates in place of
  a hold select on every bit, which takes the lane from 516,903 to 485,442 um2 at
  synthesis.
* Every tie cell drives at most 8 pins beside it, so no buffer stands behind a tie cell.
* Scan chains keep each clock gate's flops together, so few chain links need hold cells.
* The top aligns the lanes' clock pins with its own registers after global routing.
* Delay cells serve as the port buffers of the lane's match outputs and the top's fill data
  inputs.
* The top puts antenna cells only at the lane inputs on nets of more than 100 um (400 in
  the final trial, against 1,220 at every lane pin and every top input that a lane drives),
  and leaves the rest to the router's repair.
* The lane's repair after routing aims 0.30 ns over the setup target in up to 8 rounds, and
  may size a scan flop up to ``sg13g2_sdfrbpq_2``.
* Each level holds twelve groups of spare cells (288 cells, 3,767 um2), listed with their
  places and pins in the hand-off's ``LEVEL_spares.rpt``.

The outline is derived again from a routed trial at 56%:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Die, release 1.3 (um)
     - Die, releases 1.1 and 1.2 (um)
   * - ``tse_lane``
     - 1,143.84 x 1,595.16
     - 1,159.68 x 1,617.84
   * - ``mancos_tse``
     - 4,781.76 x 1,912.68
     - 4,845.12 x 1,939.14

The pins keep their edges, layers and order, and their places follow the new outline. The
lane's fill pins lie between 925 and 1,562 um on its west and east edges.

The sign-off configurations hold the release's goals: a lane cell area of at most 690,000
um2 and a top cell area of at most 395,000 um2 (release 1.2: 707,306 and 418,263), power on
the workload of at most 163.3 mW, and the die areas of the new outline. The final trial
placed 675,790 um2 in the lane and 393,253 um2 in the top (run 29), and run 30 signed off
the same layouts with 138.3 mW on the workload at the top (31.5 mW a lane, against 37.6 mW
in release 1.2).

Contents
~~~~~~~~

``make handoff`` writes both levels into ``build/handoff/`` with the files listed for
release 1.1 below and each level's spare-cell list (``LEVEL_spares.rpt``), and
``assertions.rpt`` with the outcome of each of the 12 bench runs on
the release's RTL, the interrupt's checks among them. The top's functional constraints
carry ``irq`` in the APB output group.

Known limits of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The sign-off's mutant check leaves the same mutants alive as before, under new numbers:
  lane 29, 92, 95 and 101, and top 0, 26 and 101. Runs 18 and 20 give the proof or the
  argument and the bench assertion for each.
* Crosstalk is judged by the router's estimate only. At the top the lanes' timing views are
  their only view, so every neighbour of a lane pin counts as switching.
* The sign-off's extraction leaves out the metal fill (run 24), while the flow's extraction,
  the hand-off SPEF files, the flat timing and the crosstalk estimate count it.
* The interrupt's black-box bench checks allow the extra pclk cycle that a synchronizer's
  setup window can add, so a pin one cycle late would pass them. Only an RTL-only check
  holds the exact edge.
* The router's repair of tie nets notes that about 140 of the lane's tie outputs on SRAM
  pins hold more pins or wire than it would like, and leaves them. The nets are
  do-not-touch on purpose, and no buffer stands behind a tie cell.
* The lane's hold cells on its fill ports stay, because the hold budgets of the fill hop
  ask for them.

Rebuilding earlier releases
---------------------------

Each release is rebuilt from a clean clone of its release commit with an empty build
folder:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Release
     - Commit
     - Command
     - Hand-off folder
   * - 1.3
     - ``cd89f45``
     - ``make handoff``
     - ``build/handoff/``
   * - 1.2
     - ``12bbbe4``
     - ``make handoff``
     - ``build/handoff/``
   * - 1.1
     - ``12bbbe4``
     - ``make handoff-1.1``
     - ``build/handoff-1.1/``
   * - 1.1
     - ``dbdc767``
     - ``make handoff``
     - ``build/handoff/``

Every layout stage runs on a thread count of its own, so a rebuild gives the release's
layouts and views again, and you can compare it with the release run by the SHA-256 of
each level's ``final.def`` and ``final.v`` (runs 26 and 27 gave equal files at every
level). A later rebuild of ``12bbbe4`` from a clean clone with ``make handoff THREADS=4``
gave the same SHA-256 at all three levels and the same hand-off views, and its GDS files
differ from run 27's only in the timestamps of their structures (run 29). The sign-off
record of each release stays its release run (run 30 for release 1.3, run 27 for release
1.2, runs 22 and 23 for release 1.1). A new sign-off of an earlier commit cannot take its
place, because the locked files have moved on. They now hold the testbench that runs the
case ``truncated``, which none of those commits has.

Release 1.2
-----------

What changed
~~~~~~~~~~~~

The control processor learned of a finished window or a lane's format error only by
polling ``STATUS``, and every poll crosses to the search domain and back (about eight pclk
cycles). Release 1.2 adds:

* the output ``irq``, an active-high level from a pclk register through an output buffer,
  on the north edge between ``apb_pwdata[26]`` and ``apb_pwdata[27]``, on Metal4;
* ``IRQ_STATUS`` at 0x024 (write 1 to clear, a cause wins over a clear at the same edge) and
  ``IRQ_ENABLE`` at 0x028, on clk_srch beside ``STATUS``;
* the constraint that puts ``irq`` in the APB output group (10 ns maximum, 0 ns minimum from
  pclk's mean arrival).

``doc/interface.rst`` (section "Interrupt") specifies them, ``doc/plan.rst``
(section "Release 1.2 ECO") plans the change, ``doc/design_review.rst`` holds its review
and ``doc/integration.rst`` says how to connect the pin and how the firmware's handler
runs.

The change is an ECO. Release 1.1's RTL, testbench, constraints and layout scripts are as
they were, so ``make`` still builds release 1.1's top. ``eco/irq/`` holds the RTL patch, the
test patch and the constraint addition, which ``make`` applies to a copy in the build
folder, and ``flow/eco_irq.tcl`` draws the change on release 1.1's routed top: 19 flops, 54
gates, two leaf buffers on clock nets with room, the pin and its output buffer, joined to
the scan chains, with repair in both modes at both corners while every other cell is held.
The lane is release 1.1's: its layout, views and sign-off are unchanged.

Contents
~~~~~~~~

``make handoff`` writes release 1.2's files into ``build/handoff/``: the lane's folder
``tse_lane/`` as in release 1.1, and the ECO's top in ``mancos_tse/``. Each holds the GDS,
the routed netlist, the abstract (the top's with ``irq``), a Liberty view and parasitics at
each of the three corners and the constraints of each mode, as listed for release 1.1
below. The top's functional constraints carry the addition for ``irq``. ``assertions.rpt``
lists the named assertions of the patched RTL and bench, the interrupt's among them, and
the outcome of each of the 12 bench runs on the patched RTL. ``make handoff-1.1`` writes
release 1.1's files into ``build/handoff-1.1/`` from the same build.

Sign-off
~~~~~~~~

Run 27 cloned commit ``12bbbe4`` beside the project's checkout into an empty build folder
and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. It took 3 hours 51 minutes, on a machine shared with a CI run during the lane's sign-off and with the release run during both tops' sign-offs::

   SIGNOFF PASS tse_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mancos_tse: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mancos_tse_irq: 31 passed; not applicable: rebuilt, faults, record

``record`` wrote ``runs/signoff.csv``, with the same figures as run 26. On the same build, ``signoff run
signoff/mancos_tse_irq.toml --release -j 8 --out build/signoff/irq.release`` gave::

   SIGNOFF PASS mancos_tse_irq: 32 passed; not applicable: rebuilt, faults

The ECO's sign-off froze release 1.1's routed top: placement, pins and their order, the
outline and the clock tree. The changes that it found are all the ECO's own and are listed
under ``except`` in ``signoff/mancos_tse_irq.toml``: the pin ``irq``, the pin after it in the
edge's order, two leaf buffers and 19 flops in the clock tree. It counted 120 cells added, none removed, resized or moved, and 222 nets rerouted, within the goals set from the ECO's trial (run 25).

Worst slacks of the ECO's top by mode and corner, from the sign-off (ns):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Slow setup / hold
     - Typical setup / hold
     - Fast setup / hold
   * - func
     - +0.637 / +0.388
     - +1.607 / +0.222
     - +2.171 / +0.100
   * - scan_shift
     - +16.742 / +0.388
     - +19.043 / +0.222
     - +20.337 / +0.100

The project checks of ``make signoff`` passed on the lane and the ECO's top in the same
run: scan shift through all 20 chains of the ECO's netlist (chain 17 with 1,361 flops,
chain 19 with 91), the four-state start with ``irq`` known after reset, flat timing
(setup +0.725 ns, hold +0.080 ns over both modes and corners), clock insertion and skew (clk_srch insertion 3.151 ns at the slow corner, skew 0.535 ns, ratio skew 0.272 ns), utilization,
supply current density, the crosstalk estimate (setup +0.206 ns and hold +0.084 ns at the top), density margins
(every layer 2 points or more inside, lowest Activ 37.73%), latency with the ECO's own patched bench (12 clk_srch edges against 16), and the interrupt's
reset paths (``rst_n`` to the first synchronizer stage 4.561 ns against 19.650 ns,
``presetn`` to ``irq`` 3.471 ns against 20 ns, with the test that cuts pclk's period
failing both).

Before and after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's top against the ECO's top, from the sign-offs of run 27 (equal to run 26's):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup / hold, func, slow (ns)
     - +0.645 / +0.388
     - +0.637 / +0.388
   * - Setup / hold, func, fast (ns)
     - +2.171 / +0.100
     - +2.171 / +0.100
   * - Setup / hold, scan_shift, slow (ns)
     - +16.746 / +0.388
     - +16.742 / +0.388
   * - Setup / hold, scan_shift, fast (ns)
     - +20.336 / +0.100
     - +20.337 / +0.100
   * - Cells added / removed / resized
     - n/a
     - 120 / 0 / 0
   * - Nets rerouted
     - n/a
     - 222
   * - Static IR drop (% of supply)
     - 0.292
     - 0.292
   * - Power on the workload (mW)
     - 163.2
     - 163.3
   * - Signal wire length (m)
     - 2.0100
     - 2.0216
   * - Clock skew, sign-off (ns)
     - 0.385
     - 0.384

Known limits of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The sign-off's extraction leaves out the metal fill (run 24). Its parasitics are the
  same with and without the fill shapes, while the flow's extraction, the hand-off SPEF
  files, the flat timing and the crosstalk estimate count them. Timed with the fill at the
  sign-off's corners, the lane's worst setup path loses 14 ps (+0.698 ns for +0.712 ns), its
  clk_fill and recovery paths lose 47 and 60 ps with over 0.7 ns left, and hold moves by 3
  ps or less. The wires of paths within 0.4 ns of setup keep fill away, so the worst paths
  change little. The top was not measured that way.
* Crosstalk is judged by the router's estimate only, which passes in both modes at both
  corners at both levels.
* The interrupt's black-box bench checks allow the extra pclk cycle that a synchronizer's
  setup window can add, and zero-delay simulation never produces it, so a pin one cycle
  late would pass them. Only an RTL-only check holds the exact edge, and it does not run on
  the netlist.
* The sign-off's mutant check drew one mutant in the patched logic (caught). Three
  survivors of that check lie in release 1.1's lane logic.
* The ECO's goals on the size of the change are those of its trial (run 25), and the
  release run met them exactly.
* The known limits of release 1.1 below still hold, but for the check of the fill, which
  run 24 settled.

Release 1.1
-----------

Release 1.1 is the top ``mancos_tse`` with its four copies of the lane ``tse_lane``. It is
commit ``dbdc767`` and was signed off by runs 22 and 23 in ``runs/``.

Release 1.0 (commit ``f2cb608``, run 19) had the same RTL, constraints and floorplan. Release
1.1 changes the metal fill and the repair after routing:

* Fill shapes are rectangles along each layer's direction, in widths of 0.1 um steps, so
  that the slots between wires take fill. The lane's own Metal2 and Metal3 rise from 36.5%
  and 34.7% to 40.0% and 37.8%, and every layer of both layouts stands 2 points or more
  inside the kit's density window.
* The lane keeps fill 1.0 um from the wires of paths within 0.4 ns of setup on their own
  layer and 0.3 um on the layers next to them (was 1.5 um and 0.5 um for paths within
  0.5 ns).
* The top's repair after routing takes more rounds and aims 0.15 ns over the target. The
  lane's views changed with its fill, and the top's merge nets came out of routing 1.9 ns
  late with switching neighbours counted, which the earlier repair left (run 21).
* The bench has four lane checks that state the invariants of the four surviving mutants,
  in its RTL runs only (run 20).

The lane's sign-off timing is unchanged. The top's worst setup at the slow corner fell from
+0.854 to +0.645 ns, and the estimate with switching neighbours rose from +0.131 to
+0.182 ns at the top and fell from +0.182 to +0.118 ns in the lane.

Contents
~~~~~~~~

``make handoff`` writes the release's files into ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``LEVEL/LEVEL.gds``
     - Layout with metal fill, decap cells and, at the top, the lanes and SRAMs merged in
   * - ``LEVEL/LEVEL.lef``
     - Abstract with pins, supply pins and every used layer blocked over the outline
   * - ``LEVEL/LEVEL_slow.lib``, ``_typ``, ``_fast``
     - Timing views, each written in a session with only its own corner loaded
   * - ``LEVEL/LEVEL_slow.spef``, ``_typ``, ``_fast``
     - Parasitics of the routed level (nominal extraction rules at every corner)
   * - ``LEVEL/LEVEL.v``
     - Routed netlist without fill and decap cells
   * - ``LEVEL/LEVEL.func.sdc``, ``LEVEL.scan_shift.sdc``
     - Constraints of each mode as applied to the routed level
   * - ``assertions.rpt``
     - Every ratio and handshake assertion of the RTL and the bench, and the outcome of
       each of the 12 bench runs, among them the runs after a search reset, after an APB
       reset and through scan

The documents are ``doc/plan.rst`` (specification, floorplan, size and density),
``doc/interface.rst`` (ports and registers) and ``doc/integration.rst`` (placing the block
in a chip).

Sign-off
~~~~~~~~

Run 22 cloned commit ``dba35c8`` beside the project's checkout, so that the locked limits
were compared, into an empty build folder, and ran ``make signoff SIGNOFF_ARGS=--record``
(55 minutes)::

   SIGNOFF PASS tse_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mancos_tse: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` wrote ``runs/signoff.csv`` in that run. ``signoff run --release`` then ran on
each level of the release commit, one after the other, on the same build and judged the
record against it::

   (run 22's release runs were cut off by a machine stop; run 23 below took their place)

Run 23 rebuilt both levels from an empty build folder in a clean clone of ``dbdc767``
(``make signoff``, 64 minutes 32 seconds on eight threads; the record check judged the
record and passed), then ran ``signoff run --release`` at each level::

   SIGNOFF PASS tse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mancos_tse: 31 passed; not applicable: frozen, rebuilt, faults

The lane's release run took 11 minutes 52 seconds and the top's 25 minutes 20 seconds. Each was run with its own ``--out`` folder, the top's after the lane's had
ended. The release commit differs from ``dba35c8`` in documents, run records and the list
of open items. No layout input changed.

How the views were checked
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off reads the lane's LEF, Liberty views and GDS, and the flat timing reads
the lane's routed netlist and parasitics. ``make views-check`` reads each level's hand-off
LEF into the router and each Liberty view into the timer in a session of its own, links a
one-instance netlist of the level and times it, and compares pins, outline, clocks and
arcs with the routed netlist, the DEF and the mode constraints. It passed at both levels
(28 of 28 checks each) in run 22, and its self-test saw it fail on four broken copies. The
SPEF and GDS files are checked only for presence by it.

Known limits
~~~~~~~~~~~~

* Crosstalk is judged by the router's estimate with switching neighbours only, which the
  sign-off leaves out. It passes in both modes at both corners at both levels (worst setup
  +0.118 ns in the lane, worst hold +0.023 ns in the lane's shift mode).
* Whether the sign-off's extraction reads the fill shapes of the layout was not checked.
  The flow's extraction and the crosstalk estimate include them.
* The engine holds 176,887 placed cells, 2.2 times the requirements' estimate of about
  79,000, with PREDICATES at 6. ``doc/plan.rst`` gives the corrected plan by unit.
* Four mutants that the sign-off's mutant check leaves alive stand on an argument, with the
  equivalence checker's proof undecided: top 0 and 25, top control 99 and lane control 97
  (run 18). Bench assertions state each invariant and catch top 0, in the RTL runs of the
  bench only (run 20). Lane 28 and controls 92 and 104 are proved to change no output in
  functional mode.
* The lane's timing views are the only view of the lanes in the top's sign-off, so a
  neighbour of a lane pin counts as switching in the crosstalk estimate at the top.
