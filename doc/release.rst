Mancos-TSE release 1.0
======================

Release 1.0 is the Mancos-TSE block that a chip team integrates: the top ``mancos_tse``
with its four copies of the lane ``tse_lane``, in IHP SG13G2 at 120 MHz. It is commit
``f2cb608`` and was signed off by run 19 in ``runs/``.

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

Run 19 cloned commit ``aadf91c`` beside the project's checkout, so that the locked limits
were compared, into an empty build folder, and ran ``make signoff SIGNOFF_ARGS=--record``
(55 minutes)::

   SIGNOFF PASS tse_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mancos_tse: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` wrote ``runs/signoff.csv`` in that run. ``signoff run --release`` then ran on
each level, one after the other, on the same build and judged the record against it::

   SIGNOFF PASS tse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mancos_tse: 31 passed; not applicable: frozen, rebuilt, faults

The lane's release run took 9 minutes 33 seconds and the top's 26 minutes 2 seconds. Each
was run with its own ``--out`` folder, the top's after the lane's had ended.

The release commit differs from ``aadf91c`` in documents and in the supply current density
check, which failed in run 19 under its assumption that every wire has the layer's
minimum width. Taken at the rails' drawn width of 0.44 um, the worst Metal1 segment (0.184
mA, beside a clk_fill buffer in the fill column) is at 41.8% of its limit. The check now
reads the drawn widths from the layout, and passed on run 19's layout. No layout input
changed.

How the views were checked
--------------------------

The top's sign-off reads the lane's LEF, Liberty views and GDS, and the flat timing reads
the lane's routed netlist and parasitics. ``make views-check`` reads each level's hand-off
LEF into the router and each Liberty view into the timer in a session of its own, links a
one-instance netlist of the level and times it, and compares pins, outline, clocks and
arcs with the routed netlist, the DEF and the mode constraints. It passed at both levels
(28 of 28 checks each) in run 19, and its self-test saw it fail on four broken copies. The
SPEF and GDS files are checked only for presence by it.

Known limits
------------

* Crosstalk is judged by the router's estimate with switching neighbours only, which the
  sign-off leaves out. It passes in both modes at both corners at both levels (worst setup
  +0.131 ns at the top, worst hold +0.025 ns in the lane's shift mode).
* The lane's own Metal2 and Metal3 densities (36.5% and 34.7%) are less than 2 points inside
  the kit's window, and ``make density`` fails on them. The die meets every window by 2
  points or more at the top, where the kit's density rules are judged.
* Whether the sign-off's extraction reads the fill shapes of the layout was not checked.
  The flow's extraction and the crosstalk estimate include them.
* The engine holds 178,036 placed cells, 2.2 times the requirements' estimate of about
  79,000, with PREDICATES at 6. ``doc/plan.rst`` gives the corrected plan by unit.
* Four mutants that the bench does not catch stand on an argument, with the equivalence
  checker's proof undecided: top 0 and 25, top control 99 and lane control 97 (run 18). Lane
  28 and controls 92 and 104 are proved to change no output in functional mode.
* The lane's timing views are the only view of the lanes in the top's sign-off, so a
  neighbour of a lane pin counts as switching in the crosstalk estimate at the top.
