Runs
====

One row for each run that decided something; the record of each is beside this file.
Slacks are setup WNS and TNS and hold WNS of clk_srch at the slow corner, in ns.

.. list-table::
   :header-rows: 1
   :widths: 6 18 14 10 8 8 8 8 20

   * - Run
     - Level and change
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 1
     - both, first synthesis, clock gates, PREDICATES
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 28,630 cells
   * - 2
     - lane
     - placement
     - +0.291
     - 0
     - -0.204 (ideal clocks)
     - not run
     - not run
     - 50.4% utilization
   * - 3
     - top, merge order stage
     - placement
     - +0.209 (was -0.461)
     - 0
     - +0.35 (ideal clocks)
     - not run
     - not run
     - 26.4% utilization
   * - 4
     - both, bench, latency, mutants
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FIGURE 32,000; latency 12 edges
   * - 5
     - top, fill column
     - GDS
     - +0.594 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 8 edges, free tracks left (was 12,356)
     - 0
     - 4,845 x 1,939 um die
   * - 6
     - lane, routed, whole sign-off
     - GDS, SIGNOFF PASS
     - +0.606
     - 0
     - +0.114
     - none
     - 0
     - 55.5% utilization
   * - 7
     - both, flat measurements
     - routed
     - +0.668 (flat)
     - 0
     - +0.006 (flat, scan_shift)
     - n/a
     - n/a
     - lane 55.5%, top 21.7%
   * - 8
     - top, whole sign-off; final netlist simulations
     - GDS, SIGNOFF FAIL (gatesim open)
     - +0.569
     - 0
     - +0.030
     - 8 edges, free tracks left
     - 0, deck clean
     - 21.7% utilization
   * - 9
     - both, predicates clocked in reset; whole sign-off of each
     - GDS, SIGNOFF PASS at both levels
     - +0.725 lane, +1.551 top, +0.735 flat
     - 0
     - +0.114 lane, +0.055 top, +0.037 flat
     - none (top 7 edges, lane 986, free tracks left)
     - 0, deck clean
     - lane 55.7%, top 21.6%
   * - 10
     - both, rebuilt from an empty build folder; ``make signoff``
     - GDS, SIGNOFF PASS at both levels
     - +0.725 lane, +1.551 top, +0.735 flat
     - 0
     - +0.114 lane, +0.055 top, +0.037 flat
     - none (as run 9)
     - 0, deck clean
     - lane 55.7%, top 21.6%
   * - 11
     - both, timing with switching neighbours; lane repair trial
     - estimate on run 10's layouts; trial routed
     - -1.607 lane, -0.275 top (trials: lane +0.205, +0.252)
     - n/a
     - -0.241 lane, -0.110 top (trials: lane +0.040, +0.010)
     - none
     - 0 in the lane; 3 antenna violations at the top on the second trial's views
     - trial lanes 58.2%, 56.7%
   * - 12
     - both, repair after routing with neighbours counted; lane fill-output antenna cells (not taken over)
     - GDS; SIGNOFF FAIL (lane record, top shift hold)
     - +0.542 lane
     - 0
     - +0.106 lane, -0.020 top (shift mode, APB request synchronizer)
     - none
     - 0, lane deck clean
     - lane 56.4%
   * - 13
     - both, repair with neighbours counted, the top's also in shift mode; ``--record``
     - GDS, SIGNOFF PASS at both levels
     - +0.542 lane, +0.848 top, +0.732 flat
     - 0
     - +0.106 lane, +0.089 top, +0.111 flat
     - none
     - 0, deck clean
     - lane 56.4%, top 23.5%
   * - 14
     - both, decap cells and metal fill, density rules at the top; ``--record``
     - GDS, SIGNOFF PASS at both levels with density
     - +0.712 lane, +0.790 top, +0.734 flat
     - 0
     - +0.109 lane, +0.111 top, +0.096 flat
     - none
     - 0, decks and density clean
     - lane 56.5%, top 23.0%
   * - 15
     - both levels, worst paths of run 14's sign-off and flat timing read out
     - reports of run 14
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 16
     - top, APB transfers back to back and a bus monitor in every bench run
     - RTL simulation, 12 of 12 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 17
     - both, decap cells after routing, closer fill beside the lane's paths; density trials
     - trial GDS of both levels, lane and top DRC, top density
     - +0.182 lane, +0.131 top (flow reports, neighbours counted)
     - 0
     - +0.117 lane, +0.314 top (neighbours counted)
     - none
     - 0, lane deck and top density clean
     - lane 56.5%, top 23.2%
   * - 18
     - both, the seven surviving mutants: three proved, four argued with proofs undecided
     - equivalence proofs, mutant check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 19
     - both, release 1.0 from a clean clone; ``make signoff --record``, ``--release``
     - GDS, SIGNOFF PASS at both levels with lock and goals
     - +0.712 lane, +0.854 top, +0.723 flat
     - 0
     - +0.108 lane, +0.120 top, +0.096 flat
     - none
     - 0, decks and density clean
     - lane 56.5%, top 23.2%
   * - 20
     - both, bench assertions for the four mutant survivors, RTL runs only
     - RTL simulation, 12 of 12 runs, with the sign-off's mutant check and gate-level bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 21
     - both, fill along the slots between wires, lane spares less, top repair after routing
       at higher effort; trials on run 19's routed lane
     - GDS of both levels, density deck, crosstalk estimate
     - +0.118 lane, +0.182 top (neighbours counted)
     - 0
     - +0.023 lane, +0.084 top (neighbours counted)
     - none
     - lane and top density 2 points inside every window
     - lane 56.5%, top 22.7%
   * - 22
     - both, release 1.1 from a clean clone; ``make signoff --record``, ``--release``
     - GDS, SIGNOFF PASS at both levels with lock and goals
     - +0.712 lane, +0.645 top, +0.725 flat
     - 0
     - +0.108 lane, +0.100 top, +0.081 flat
     - none
     - 0, decks and density clean
     - lane 56.5%, top 22.7%
   * - 23
     - both, release commit ``dbdc767`` rebuilt on a new machine; ``make signoff``, ``--release``
     - GDS, SIGNOFF PASS at both levels with the record judged, and with ``--release``
     - +0.712 lane, +0.645 top, +0.725 flat
     - 0
     - +0.108 lane, +0.100 top, +0.081 flat
     - none
     - 0, decks and density clean
     - lane 56.5%, top 22.7%
   * - 24
     - lane, whether the sign-off's extraction reads the metal fill
     - sign-off timing of release 1.1's lane, extractions with and without fill
     - +0.712 sign-off, +0.698 with fill
     - 0
     - +0.108 (3 ps or less with fill)
     - n/a
     - n/a
     - n/a
   * - 25
     - top, trials of the interrupt ECO on release 1.1's routed top
     - ECO stage, sign-off logic and timing groups, scan shift, four-state start
     - +0.206 (flow), +0.637 (sign-off)
     - 0
     - +0.390 (flow), +0.100 (sign-off, fast)
     - n/a
     - 0
     - 120 cells added, 222 nets rerouted
   * - 26
     - all, release 1.2 from a clean clone of ``fec7fb5``; ``make signoff --record``
     - GDS of all three, SIGNOFF PASS at all three with lock, goals and frozen judged
     - +0.712 lane, +0.637 ECO top, +0.725 flat
     - 0
     - +0.108 lane, +0.100 ECO top, +0.080 flat
     - none
     - 0, decks clean
     - 120 cells added, 222 nets rerouted
   * - 27
     - all, release 1.2 from a clean clone of ``12bbbe4`` (smaller bench model, reset
       paths); ``make signoff --record``, then ``signoff run --release`` on the ECO's top
     - GDS of all three, SIGNOFF PASS at all three, release run PASS
     - +0.712 lane, +0.637 ECO top, +0.725 flat
     - 0
     - +0.108 lane, +0.100 ECO top, +0.080 flat
     - none
     - 0, decks clean
     - 120 cells added, 222 nets rerouted
   * - 28
     - both, causes of the cells that layout adds, read from release 1.1's routed levels as
       run 27 rebuilt them
     - counts of the routed databases, no layout run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 707,306 um2, top 416,040 um2 of cells
   * - 29
     - both, trials of release 1.3 (ties, spares, chain order, clock gates, lane clock
       alignment, delay cells as port buffers, antenna cells, outline); release 1.2 rebuilt
       from ``12bbbe4``
     - routed, no sign-off run but the top's antenna check
     - +0.020 lane, +0.125 top (neighbours counted)
     - 0
     - +0.007 lane, +0.073 top (neighbours counted, fast)
     - none
     - 0
     - lane 675,790 um2, top 393,253 um2 of cells
   * - 30
     - both, release 1.3 sign-off from a clean clone of ``cd89f45``, and the lane's release
       run
     - sign-off, SIGNOFF PASS at both levels; the top's release run open
     - +0.495 lane, +1.011 top
     - 0
     - +0.393 lane, +0.407 top
     - none
     - 0
     - lane 675,790 um2, top 393,253 um2 of cells, 138.3 mW
   * - 31
     - both, release 1.4: the decoder's block-127 mend, exact extraction in the repair
       rounds, slew and load repair ahead of them, top fill guard 0.8 ns; sign-off from a
       clean clone of ``4662412``
     - sign-off and release runs, SIGNOFF PASS at both levels
     - +0.738 lane, +0.683 top
     - 0
     - +0.385 lane, +0.385 top
     - none
     - 0
     - lane 677,842 um2, top 394,715 um2 of cells, 138.1 mW
