Run 3: top placed, merge order stage
====================================

The first placement of the top (before commit ``1dc7255``) missed clk_srch setup by
0.461 ns (TNS -1.33 ns) at the slow corner with ideal clocks. The failing paths ran from the
merge input registers ``u_merge.in_ts`` through the six 48-bit timestamp compares, the
release decision and the one-hot select into the merge choice registers, 45 cells deep.
Synthesis had built each 48-bit compare as a ripple chain about 48 gates long.

Fix (commit ``1dc7255``): the compares are written as prefix trees and registered in an
order stage with the lane state they pair with; the release decision and the select work
from registers. The latency budget had room, because the lane word leaves the lane at
edge 5 and not 7. The merge grew from 2,022 to 2,298 cells.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS before (ns)
     - Setup WNS after (ns)
     - Hold WNS after (ns)
   * - clk_srch
     - -0.461
     - +0.209
     - +0.35
   * - clk_fill
     - +1.464
     - +1.588
     - +0.229
   * - clk_seq
     - +1.659
     - +1.653
     - +0.483
   * - pclk
     - +6.182
     - +5.753
     - +0.317

The top's own logic is 11,501 cells at synthesis and fills 26.4% of the core less the lanes.
A trial global route of the first placement showed up to 156% of routing capacity at the
west edge, where 520 fill pins, the fill port's registers and lane 0's fill inputs meet;
that is open for the routing stage (design review row R7). The latest path after the fix is
the reset synchronizer's recovery into the result FIFO's clk_seq registers.
