Mancos-TSE integration notes
============================

Mancos-TSE is delivered as one hardened block, ``mancos_tse``, which holds four copies of
the hardened lane ``tse_lane``. You place it as a black box from its abstract and time it
from its Liberty views. The ports and registers are specified in ``doc/interface.rst`` and
the design in ``doc/plan.rst``. Figures here are those of release 1.4, with the interrupt
in the RTL and spare cells for metal-only changes (``doc/release.rst``). They are read from
the release layout, which run 31 in ``runs/`` builds again from a clean clone and signs
off. Figures that only the sign-off gives, such as power and IR drop, are in run 31's
record.

Hand-off files
--------------

``make handoff`` writes the files below into ``build/handoff/``, one folder a level. The
lane's files are needed only to look inside the top, for example for flat timing or a
merged DRC run.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout, with the lanes and SRAMs merged in at the top, decap cells in the rows and
       metal fill (datatype 22) in each level's own top cell
   * - ``LEVEL.lef``
     - Abstract: outline, pins and supply pins, and every layer that the level uses
       blocked over the whole outline
   * - ``LEVEL_slow.lib``, ``_typ``, ``_fast``
     - Timing views at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C (the SRAMs' fast
       view at -55 C), each written in a session with only its own corner loaded
   * - ``LEVEL_slow.spef``, ``_typ``, ``_fast``
     - Parasitics of the routed level. The kit's extraction rules are nominal only, so
       all three hold nominal values.
   * - ``LEVEL.v``
     - Routed netlist
   * - ``LEVEL.func.sdc``, ``LEVEL.scan_shift.sdc``
     - Constraints of each mode as applied to the routed level
   * - ``LEVEL_spares.rpt``
     - Spare cells for metal-only changes, each with its group, cell, place, orientation
       and the net on every pin ("Spare cells" below)
   * - ``assertions.rpt``
     - The named assertions of the RTL and the testbench, and the outcome of each testbench run

The lane's LEF, Liberty views and GDS are read by the top's sign-off. The top's LEF and
its three Liberty views are read only by ``make views-check``, which reads each level's
abstract and each corner's timing view as you would, compares them with the routed
netlist, the die and the hand-off constraints, and times the level as a black box. Both
levels pass it on the release layout's views, with 28 of 28 checks each. The Liberty area
of the top is the sum of its cells and macros, fill and decap cells included
(8,703,815 um2 in ``mancos_tse_slow.lib``). That is 95.2% of the outline of
9,145,977 um2, so take the block's area from the LEF. ``apb_penable`` and
``apb_paddr[1:0]`` drive nothing inside the block and have no timing arcs. Nor have
``scan_en`` and ``test_mode``, which the functional constraints hold at 0.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 4,781.76 x 1,912.68 um (9.146 mm2), origin at the south-west corner
   * - Signal layers inside
     - Metal1 to TopMetal1. The abstract blocks Metal1 to TopMetal2 over the whole die, so
       route around it.
   * - Supply pins
     - ``VDD`` and ``VSS`` as TopMetal2 straps, 5 um wide, running east to west across the
       die from x = 4.80 um to 4,776.96 um. Each net has a strap every 40 um, and the two
       nets alternate 20 um apart (48 ``VSS`` straps centred at y = 13.78 um to 1,893.78 um,
       47 ``VDD`` straps at y = 33.78 um to 1,873.78 um).
   * - West edge
     - Fill port (``fill_*``), ``fill_ready`` and ``phase_fill``, on Metal3 and Metal5 in
       turn
   * - East edge
     - Match port (``match_*``) and ``phase_match``, on Metal3 and Metal5 in turn
   * - North edge
     - APB (``apb_*`` and ``irq``), then clocks, resets and ``phase_sync`` at the centre,
       then the test ports, on Metal4 and Metal2 in turn
   * - South edge
     - No pins

The pins lie at these places, measured to the centre of each pin shape:

.. list-table::
   :header-rows: 1
   :widths: 40 12 26 22

   * - Pins
     - Edge
     - Place (um)
     - Layers
   * - ``fill_data[511:0]``, ``fill_lane[1:0]``, ``fill_last``, ``fill_valid``
     - west
     - y = 929.04 to 1,565.76
     - Metal3, Metal5
   * - ``fill_ready[3:0]``, ``phase_fill``
     - west
     - y = 1,587.60 to 1,602.72
     - Metal3, Metal5
   * - ``match_data[127:0]``, ``match_ready``, ``match_valid``, ``phase_match``
     - east
     - y = 1,683.36 to 1,892.10
     - Metal3, Metal5
   * - ``apb_*``, then ``irq``
     - north
     - x = 1,434.72 to 2,190.24
     - Metal4, Metal2
   * - ``clk_srch``
     - north
     - x = 2,295.36
     - Metal4
   * - ``scan_clk``
     - north
     - x = 2,327.04
     - Metal2
   * - ``pclk``
     - north
     - x = 2,359.20
     - Metal4
   * - ``rst_n``, ``presetn``, ``phase_sync``
     - north
     - x = 2,390.88, 2,422.56, 2,454.72
     - Metal2, Metal4, Metal2
   * - ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - north
     - x = 2,581.92 to 3,142.08
     - Metal4, Metal2

The fill pins are level with lane 0's fill inputs, so each fill bit runs straight through
its register in the fill column into lane 0. On the north edge the APB pins run east from
``apb_paddr[0]`` to ``apb_pwrite``, and ``irq`` follows 9.12 um after it. ``rst_n``
stands at the centre of the edge. Place the trace DRAM controller's fill interface to the
west and the host DMA block's match interface to the east, so that both buses run
straight.

Clocks
------

clk_srch comes from the chip's clock tree at 120 MHz. The block divides it by 2 and by 4
for clk_fill and clk_seq, and its own tree takes all three to their registers. The
insertion delay from the clk_srch pin to the registers is given in the timing views. The
project's clock tree check (``make clock-tree``) measures it flat on the release layout, to
the latest register or SRAM of each clock (run 31):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - clk_srch (ns)
     - clk_fill (ns)
     - clk_seq (ns)
   * - slow
     - 3.371
     - 3.070
     - 3.050
   * - fast
     - 1.567
     - 1.321
     - 1.301

The specification allows 5.1 ns. Balance the trace DRAM controller and the host DMA block,
which share the clk_srch root, to these figures, because both ports are timed from the
block's mean register clock arrival. pclk (50 MHz) is asynchronous and may come from any
root. scan_clk (25 MHz) is used only with ``test_mode`` high.

The divided clocks take their phase from ``phase_sync``. You must pulse ``phase_sync``
at least once after power-up and before ``rst_n`` is released. The expected use is a strobe
every fourth clk_srch cycle from the chip's phase source, shared by every block on the
same root, so that all of them see the same clk_fill and clk_seq edges.
``phase_fill`` and ``phase_match`` show the phase in use.

The search ASIC carries two engines. Drive both ``phase_sync`` pins from the same strobe
and both clk_srch pins from the same root, balanced to the insertion delays above, so that
the two engines divide on the same edges. Each engine's ``phase_fill`` and ``phase_match``
then rise in the same clk_srch cycle, which the chip's test can compare to confirm the
alignment after power-up.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Budget outside the block
   * - Fill port, ``fill_ready``
     - clk_fill
     - 7.5 ns input and output delay
   * - Match port
     - clk_seq
     - 13.3 ns input and output delay
   * - APB, ``irq``, ``scan_in[19]``, ``scan_out[19]``
     - pclk
     - 10 ns input and output delay
   * - ``phase_sync``, ``phase_fill``, ``phase_match``, other scan ports
     - clk_srch
     - 4.167 ns input and output delay

Every budget counts from the block's mean register clock arrival, and every minimum
delay is 0. In the hand-off constraints each budget names the register clock pin nearest
that mean as its reference pin. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps, with 5% on-chip variation.

Resets
------

``rst_n`` resets the search side and ``presetn`` the APB side. Each asserts
asynchronously and is released inside the block through a two-stage synchronizer, so
either may come from any source. ``doc/interface.rst`` gives what each reset does alone
and what an access in the first cycle after it sees. The divider phase is kept through
both resets.

Interrupt
---------

``irq`` is an active-high level that asks the control processor to read ``IRQ_STATUS``
(``doc/interface.rst``, section "Interrupt"). Connect it to a level-sensitive input of the
chip's interrupt controller.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Pin
     - North edge, at the east end of the APB pins. In release 1.4 it is on Metal2 at
       x = 2,190.24 um, next to ``apb_pwrite``.
   * - Driver
     - A pclk register, masked by the APB reset in an AND gate, through an output buffer
   * - Budget in func
     - 10 ns output delay and 0 ns minimum from pclk's mean register clock arrival, in the
       APB output group of ``constraints/mancos_tse.func.sdc`` and so in the hand-off
       constraints
   * - Budget in scan_shift
     - 16 ns and 0 ns from scan_clk's mean arrival, as every other output
   * - Reset
     - Low while ``presetn`` is low. After ``rst_n`` asserts it is low by the fourth pclk
       edge. After ``presetn`` is released it returns to the masked level by the sixth pclk
       edge.
   * - Test
     - The pin register is on the pclk chain (19), so ``irq`` toggles while the chains
       shift. Mask it in the interrupt controller while ``test_mode`` is high.

A cause raises ``irq`` at most two clk_srch cycles and four pclk cycles after the
``STATUS`` bit that it follows, and a clearing write lowers it by the second pclk edge
after its ``apb_pready``. The firmware's handler:

1. Read ``IRQ_STATUS``.
2. Write the set bits back as 1s, before acting on them and before any new ``START``.
3. Handle each bit: read ``STATUS`` for a finished window, and the lane's format error for
   an error bit.
4. Read ``IRQ_STATUS`` again, and return only when that read has completed. ``irq`` is low
   by then, unless a new cause has set a bit, which the read shows.

Enable the causes in ``IRQ_ENABLE`` (reset 0) once after each ``rst_n``, which clears both
registers. ``presetn`` alone leaves them and the bits as they were.

Test
----

``test_mode`` high selects scan_clk at both clock roots, holds the divider gates open and
bypasses the reset synchronizers. ``scan_en`` high opens the storage clock gates and
shifts every chain. There are 20 chains, each with its own ``scan_in`` and ``scan_out``
pin. Chains 4k to 4k+3 run through lane k, which takes them on its own ``scan_in[3:0]``
and ``scan_out[3:0]``, and chains 16 to 19 run through the top.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Flops each
     - Clock root
   * - 4k, 4k+1, 4k+2 (each lane)
     - 1,976, 1,976, 1,975
     - clk_srch
   * - 4k+3 (each lane)
     - 519
     - clk_fill
   * - 16, 17
     - 1,358 each
     - clk_srch
   * - 18
     - 1,357
     - clk_srch
   * - 19
     - 93
     - pclk

Each lane holds 6,446 scan flops and the top 4,166. Chain 4k also holds the 24 spare flops
of lane k, chain 16 holds 22 of the top's and chain 19 the other 2. The interrupt's 16
clk_srch flops are on chain 16, and its 3 pclk flops, the pin register among them, on
chain 19.

One load of the longest chain takes 1,976 scan_clk cycles, 79.0 us at 25 MHz. Hold
both resets high while the chains shift. Chain 19 runs through the APB registers, so its
ports are timed on pclk in functional mode.

Spare cells
-----------

Each level holds twelve groups of spare cells for later metal-only changes, 288 cells
and 3,767 um2 a level. ``LEVEL_spares.rpt`` lists every spare cell with its group, cell,
place and pins. A group holds:

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Cell
     - Kit cell
     - Count
   * - Scan flop
     - ``sg13g2_sdfrbpq_1``
     - 2
   * - nand2
     - ``sg13g2_nand2_1``
     - 4
   * - nor2
     - ``sg13g2_nor2_1``
     - 4
   * - Inverter
     - ``sg13g2_inv_1``
     - 2
   * - Buffer
     - ``sg13g2_buf_1``
     - 2
   * - mux2
     - ``sg13g2_mux2_1``
     - 2
   * - a21oi
     - ``sg13g2_a21oi_1``
     - 1
   * - xor2
     - ``sg13g2_xor2_1``
     - 1
   * - Tie-low, tie-high
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5, 1

The gates have their inputs tied low and their outputs open. The 35 tied pins of a group
take the group's own tie cells, at most 8 pins on each. Each spare flop has D tied low and
RESET_B tied high, is clocked from its region's clock and sits on the nearest chain of that
clock, so scan reaches it. In the lane the groups are spread over the standard-cell area,
all on clk_srch. At the top ten groups stand in the strip above the lanes and two in the
fill column. Two of the strip's groups are placed beside the registers of the APB and
configuration units. ``g00`` stands about 4 um from the centre of the APB registers, with
its flops on pclk, and ``g01`` about 11 um from the centre of the configuration registers,
on clk_srch. The flops of every other group are on clk_srch.

Power
-----

Run 30 gives the power that the testbench's sustained workload draws at the typical
corner, the four lanes included, and the static drop in the top and in each lane with
both supplies fed at every TopMetal2 strap. The specification allows 3% per rail in all,
so the chip's grid up to the block's straps may take 3% less the block's drop.
The block's figures take each strap as held at the supply over its whole length. A strap
fed only at its ends adds a drop of its own, which the chip's analysis must include.

What was checked
----------------

Run 30 signs off both levels of the release: timing in both modes at the slow and fast
corners, clock-domain crossings, equivalence with the RTL, DRC and LVS on the kit's decks
with no waiver, antennas, IR drop and the testbench, its coverage and mutants on RTL and
netlists. It also runs the project's own checks: flat timing across the hierarchy, clock
insertion and skew, scan shift through every chain, a four-state start of the top and the
views check. Its record in ``runs/`` gives the outcome of each.

Run 30 also checks that the supply grids' current on the workload, from the sign-off's
drop analysis, stays within the technology LEF's DC limits, taking each wire at the
narrowest width that the layout draws on its layer and each via as one cut, and gives the
highest share of that bound.

The block carries its own fill. Decap cells fill the free row space wherever the router's
Metal1 leaves room, and fill shapes cover Metal2 to TopMetal2 wherever they keep their
spacing, except beside the wires of the paths nearest their setup limit. The top's
sign-off runs the kit's density rules on the whole layout, and ``make density`` judges
every layer of both levels against an aim 2 points inside its global and window limits
(the lane's TopMetal2 aside, which the top owns). Run 30 gives each layer's density. The
chip's own fill step must therefore leave the block's area alone.

Crosstalk is not part of the sign-off. The router's estimate of it, which counts the
coupling to a neighbour switching in the same window twice for late edges, passes in both
modes at both corners at both levels on the release layout after fill
(``make crosstalk``). The lanes' timing views can't tell which lane pins switch together,
so at the top every neighbour of a lane pin counts as switching.

The other open items are in the README.
