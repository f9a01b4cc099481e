Run 9: predicate registers clocked in reset, both levels signed off
===================================================================

Commits ``157af52`` (RTL) to ``b250280`` (flow, sign-off configuration). ``make
tse_lane-finish tse_lane-views``, ``signoff run signoff/tse_lane.toml --record``, then
``make mancos_tse-finish mancos_tse-views`` and ``signoff run signoff/mancos_tse.toml
--record``, one whole run at a time.

Cause and fix
-------------

The top's gate-level simulation failed from random start 3 (run 8). In two-state
simulation a register with an asynchronous reset is cleared only at an edge of its reset or
of its clock. When the reset synchronizer and the lane reset stage both start at 0, the
lanes' ``rst_n`` is low from time zero and never falls, so only registers that see a clock
edge during reset are cleared. VALUE and MASK of the predicates sit behind the
configuration clock gate, which opened only for a write, so they kept their random start
values and the predicates hit wrongly. Silicon clears them by level, so the fault lies in
what the simulation can show, but the sign-off requires every start to pass.

Each predicate now holds a register, sampled from ``rst_n`` on clk_srch, that opens the
configuration gate while reset is seen. The reset tree feeds only that register's D input,
a full clk_srch cycle, and stays out of the gate's enable path, which had cost the lane
0.279 ns of setup when ``!rst_n`` drove the enable directly (run 8). The write itself is now
qualified by ``cfg_write``, so the one open edge after release changes nothing.

The RTL bench from random starts 1 to 8 (``--two-state=random:N`` on the top):

.. list-table::
   :header-rows: 1

   * - RTL
     - Starts that fail
     - Runs failing in each
   * - before (``0582d89``)
     - 1, 3, 4, 6, 7
     - 9 of 11
   * - after (``157af52``)
     - none
     - 0 of 11

Two flow faults came up on the way. The setup repair after the clock tree had rebuffered
the lane's scan enable into six cells spread over the lane, all on the port's own net,
which the repairs leave alone under case analysis, so global route stopped on its limits.
The port now drives one root buffer beside its pin. That buffer and its net first had one
name, which the sign-off's netlist reader refused (rtl, structure, equiv, crossings, power,
ir, parasitics and gatesim stopped on the lane's final netlist); the nets of the scan enable
tree now end in ``_out``. At the top, LVS then failed with "nothing shows that this macro
is clean", because it found a partial run of the lane's GDS before the whole one. The
lane's ``[[macro]]`` now names its whole run's report.

Lane
----

Routed in about two and a half minutes, with no overflow and no router or antenna
violation. Global route left 986 gcell edges above the adjusted capacity, all with free
tracks (1,826 in run 6), most of them at the east end of channel B. Whole run::

   SIGNOFF PASS tse_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 9
   * - Setup slack func, slow / typical / fast (ns)
     - 0.606 (worst)
     - 0.725 / 1.118 / 1.362
   * - Hold slack func, slow / typical / fast (ns)
     - 0.114 (worst)
     - 0.363 / 0.200 / 0.115
   * - Setup / hold slack scan_shift, worst (ns)
     - 12.90 / 0.060
     - 12.89 / 0.114
   * - Clock latency / skew / port skew (ns)
     - 1.585 / 0.127 / 0.067
     - 1.644 / 0.143 / 0.074
   * - Cells at synthesis, registers
     - 28,626
     - 28,592, 6,422
   * - Cell area, utilization as the plan defines it
     - 694,810 um2, 55.5%
     - 697,238 um2, 55.7%
   * - Power on the workload
     - 37.1 mW
     - 37.3 mW
   * - Static IR drop
     - 0.038%
     - 0.067% (0.81 mV)
   * - Line / branch coverage
     - 99.8% / 99.6%
     - 99.8% / 99.6%
   * - Mutants caught, all / control
     - 30 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - DRC deck, LVS
     - clean
     - clean

The new survivor, 28, removes the ``cfg_write`` condition of the predicate write. It
differs only at the one open edge after release, where it writes ``cfg_data`` into the word
that ``cfg_word`` selects. Both come from the lane's boundary registers, which the same
``rst_n`` held at 0 through the edge before, so the mutant writes 0 into a word that reset
has just cleared, and no stimulus can tell it apart. Control survivors 92, 97 and 104 are
those of run 4.

Top
---

Rebuilt from placement with the new lane views in about a minute and a quarter. Global
route had no overflow (7 gcell edges above the adjusted capacity, all with free tracks),
and detailed route and the finish left no violation. Whole run, with
the lanes timed by their Liberty views::

   SIGNOFF PASS mancos_tse: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - Setup slack func, slow / typical / fast (ns)
     - 0.569 (worst)
     - 1.551 / 2.288 / 2.642
   * - Hold slack func, slow / typical / fast (ns)
     - 0.030 (worst)
     - 0.350 / 0.188 / 0.072
   * - Setup / hold slack scan_shift, worst (ns)
     - n/a
     - 17.25 / 0.055
   * - Clock latency / skew / port skew (ns)
     - n/a
     - 2.856 / 0.272 / 0.144
   * - Cells at synthesis, lanes aside; all levels
     - 11,501
     - 11,414; 117,259
   * - Power on the workload, lanes included
     - 160.7 mW
     - 161.4 mW
   * - Static IR drop at the top
     - within its limit
     - 0.289% (3.46 mV)
   * - Line / branch coverage
     - n/a
     - 99.9% / 99.2%
   * - Mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - gatesim
     - failed from random start 3
     - every run from every start
   * - DRC deck (35 minutes), LVS
     - clean
     - clean

The top's survivors 0, 25 and control 99 are the mutations of run 4's survivors 0, 24 and
control 98 (lane 0 ``match_valid`` and the fill write enable at window start, two block
wraps in one cycle), redrawn because the RTL changed, and change no output for the same
reasons. The static drops of the two levels add up to 0.36% of the supply, against the
specification's 3% per rail (2% for the lane and 1% for the top).

Flat measurements
-----------------

``make gatesim GATE_STAGE=final flat-timing clock-tree utilization`` on the rebuilt levels.
The scan shift simulation passed every chain (lane 4 of 4, top 20 of 20), and the
four-state start of the top left no control output unknown.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Checks passed
   * - func, slow
     - +0.735
     - +0.237
     - 26 of 26
   * - func, fast
     - +2.589
     - +0.061
     - 26 of 26
   * - scan_shift, slow
     - +17.515
     - +0.188
     - 20 of 20
   * - scan_shift, fast
     - +20.601
     - +0.037
     - 20 of 20

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion clk_srch / clk_fill / clk_seq (ns)
     - Skew clk_srch / clk_fill / clk_seq (ns)
     - Worst ratio skew (ns)
   * - slow
     - 2.777 / 2.744 / 2.727
     - 0.418 / 0.225 / 0.123
     - 0.220
   * - fast
     - 1.222 / 1.189 / 1.190
     - 0.181 / 0.086 / 0.070
     - 0.058

Utilization as the plan defines it: lane 55.7% (band 55 to 57%), top 21.6% of the core
less the lanes. The scan_shift hold margin at the fast corner rose from 6 to 37 ps.

The kit's antenna deck, made stricter so that it counts only diodes that the low layers
reach, found no violation in the top's GDS (29 minutes, run by hand outside the flow on the
GDS before the renaming of the scan enable nets, and again on the final GDS, 30 minutes).
