Run 8: the top's first whole sign-off and the final netlists' simulations
=========================================================================

Whole run of ``signoff/mancos_tse.toml`` on the routed top of run 5 (flow of commit
``7f26dad``). Every check passed on its own figures but these:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Check
     - Finding
     - Fix
   * - structure
     - ``apb_paddr[1:0]`` and ``apb_penable`` unread, without an entry
     - ``[[allow]]`` with its reason; passes on the rebuilt top
   * - crossings
     - ``scan_out[19]``, the end of the chain through the APB registers, timed on
       clk_srch, which reads as an unsynchronized pclk crossing
     - chain 19's ports timed on pclk; passes on the rebuilt top
   * - gatesim
     - 9 of 11 runs on the final netlist fail from random start 3; seeds 1 and 2, all ones
       and the synthesized netlist pass. Result words show only the top predicate hitting,
       so a configuration write to predicates 0 to 4 is lost.
     - when the reset synchronizer and the lane reset stage start at 0, the lanes' rst_n
       never falls in two-state simulation and the predicates' gated configuration clock
       never ticks, so VALUE and MASK keep random values. Opening the gate while rst_n is low
       put the lane's reset tree into the gate enable: the lane then missed setup by
       0.279 ns at the slow corner before detailed routing, so the change was reverted.
       Open.

The run ended ``SIGNOFF FAIL mancos_tse (not signed off): 26 passed; failed: gatesim,
structure, crossings, levels``. The levels check itself passed (the lane's whole run passed);
it failed only on a pending row that had become stale, which is removed. Passing figures of
that run: setup slack +0.569 ns and hold +0.030 ns (the lanes timed by their Liberty views),
the throughput goal, mutants 27 of 30 and 19 of 20, LVS and the DRC deck clean (the deck took
48 minutes), IR drop within its limit, no routing violation and no antenna fault, 160.7 mW on
the workload. ``runs/signoff.csv`` holds its recorded figures. The top was rebuilt with the
new scan port constraints while the DRC deck ran; structure and crossings were run again on
the rebuilt top with ``--only`` and pass, and gatesim fails there as before.

The rebuilt top met timing at both corners after the finish stage (clk_srch setup +1.811 ns
slow, hold +0.103 ns fast, on clk_fill). ``make gatesim GATE_STAGE=final`` on the final
netlists of both levels: the scan shift simulation passed every chain (lane 4 of 4, top 20 of
20), the four-state start of the top left no control output unknown, and both planted-fault
tests were caught.
