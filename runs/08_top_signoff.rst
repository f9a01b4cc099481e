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
     - open, cause not found
   * - levels
     - the lane's passing run sits in an output folder of its own, which the top's
       configuration does not name
     - open

Passing figures of that run: setup slack +0.594 ns and hold +0.031 ns (the lanes timed by
their Liberty views), mutants 27 of 30 and 19 of 20, LVS clean, IR drop within its limit,
no routing violation and no antenna fault. Its DRC deck was still running when the top was
rebuilt with the new scan port constraints, so its DRC result is not taken as a figure of
either layout.

The rebuilt top met timing at both corners after the finish stage (clk_srch setup +1.811 ns
slow, hold +0.103 ns fast, on clk_fill). ``make gatesim GATE_STAGE=final`` on the final
netlists of both levels: the scan shift simulation passed every chain (lane 4 of 4, top 20 of
20), the four-state start of the top left no control output unknown, and both planted-fault
tests were caught.
