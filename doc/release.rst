Mancos-TSE release 1.1
======================

Release 1.1 is the Mancos-TSE block that a chip team integrates: the top ``mancos_tse``
with its four copies of the lane ``tse_lane``, in IHP SG13G2 at 120 MHz. It is commit
``dbdc767`` and was signed off by runs 22 and 23 in ``runs/``.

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
--------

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
--------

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
--------------------------

The top's sign-off reads the lane's LEF, Liberty views and GDS, and the flat timing reads
the lane's routed netlist and parasitics. ``make views-check`` reads each level's hand-off
LEF into the router and each Liberty view into the timer in a session of its own, links a
one-instance netlist of the level and times it, and compares pins, outline, clocks and
arcs with the routed netlist, the DEF and the mode constraints. It passed at both levels
(28 of 28 checks each) in run 22, and its self-test saw it fail on four broken copies. The
SPEF and GDS files are checked only for presence by it.

Known limits
------------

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
