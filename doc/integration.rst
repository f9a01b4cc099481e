Mancos-TSE integration notes
============================

Mancos-TSE is delivered as one hardened block, ``mancos_tse``, which holds four copies of
the hardened lane ``tse_lane``. You place it as a black box from its abstract and time it
from its Liberty views. The ports and registers are specified in ``doc/interface.rst`` and
the design in ``doc/plan.rst``. Figures here are those of release 1.2, which is release
1.1's layout with the interrupt. They come from release 1.1's release run (run 22 in
``runs/``) unless a row names another run, and the interrupt's from release 1.2's (run 27).
Release 1.3 derives both outlines again, so its die, pin positions and chain lengths will
differ from the figures below.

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
   * - ``assertions.rpt``
     - The named assertions of the RTL and the testbench, and the outcome of each testbench run

The lane's LEF, Liberty views and GDS are read by the top's sign-off. The top's LEF and
its three Liberty views are read only by ``make views-check``, which reads each level's
abstract and each corner's timing view as you would, compares them with the routed
netlist, the die and the hand-off constraints, and times the level as a black box. Both
levels passed it on the release run's views (run 22, and on runs 14 and 19 before). The Liberty area is the sum of the block's cells and
macros, 95.2% of the outline, so take the block's area from the LEF. ``apb_penable`` and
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
     - 4,845.12 x 1,939.14 um (9.395 mm2), origin at the south-west corner
   * - Signal layers inside
     - Metal1 to TopMetal1; the abstract blocks them all over the die, so route around it
   * - Supply pins
     - ``VDD`` and ``VSS`` as TopMetal2 straps, 5 um wide at a 40 um pitch, running east to
       west across the die
   * - West edge
     - Fill port (``fill_*``), ``fill_ready`` and ``phase_fill``, on Metal3 and Metal5
   * - East edge
     - Match port (``match_*``) and ``phase_match``, on Metal3 and Metal5
   * - North edge
     - APB (``apb_*`` and ``irq``), then clocks, resets and ``phase_sync`` at the centre,
       then the test ports, on Metal4 and Metal2

The fill pins run from y = 942 um to 1,588 um on the west edge, level with lane 0's fill
inputs, with ``fill_ready`` and ``phase_fill`` just above them. The match pins run from
y = 1,706 um to 1,913 um on the east edge. Place the trace DRAM controller's fill interface to the west and the host DMA
block's match interface to the east, so that both buses run straight.

Clocks
------

clk_srch comes from the chip's clock tree at 120 MHz. The block divides it by 2 and by 4
for clk_fill and clk_seq, and its own tree takes all three to their registers. The
insertion delay from the clk_srch pin to the registers is given in the timing views, and
measured flat:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - clk_srch (ns)
     - clk_fill (ns)
     - clk_seq (ns)
   * - slow
     - 3.131
     - 2.996
     - 3.005
   * - fast
     - 1.351
     - 1.301
     - 1.282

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
     - North edge, within the span of the APB pins. In release 1.2 it is on Metal4 at
       x = 2,166.72 um, between ``apb_pwdata[26]`` and ``apb_pwdata[27]``.
   * - Driver
     - A pclk register through an output buffer (``sg13g2_buf_1`` in release 1.2)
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
shifts every chain. There are 20
chains, each with its own ``scan_in`` and ``scan_out`` pin. Chain 4k to 4k+3 runs through
lane k and chains 16 to 19 through the top.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Flops each
     - Clock root
   * - 4k, 4k+1, 4k+2 (each lane)
     - 1,968, 1,968, 1,967
     - clk_srch
   * - 4k+3 (each lane)
     - 519
     - clk_fill
   * - 16, 18
     - 1,345 each
     - clk_srch
   * - 17
     - 1,361 (16 of them the interrupt's)
     - clk_srch
   * - 19
     - 91 (3 of them the interrupt's)
     - pclk

One load of the longest chain takes 1,968 scan_clk cycles, 78.7 us at 25 MHz. Hold
both resets high while the chains shift. Chain 19 runs through the APB registers, so its
ports are timed on pclk in functional mode.

Power
-----

The testbench's sustained workload draws 163.2 mW at the typical corner, the four lanes
included. With both supplies fed at every TopMetal2 strap, the static drop is 0.292% of
the supply in the top and 0.067% in each lane. The specification allows 3% per rail in
all, so the chip's grid up to the block's straps may take the remaining 2.64%. The block's
figures take each strap as held at the supply over its whole length. A strap fed only at
its ends adds a drop of its own, which the chip's analysis must include.

What was checked
----------------

Both levels passed the whole sign-off (``SIGNOFF PASS``): timing in both modes at the slow
and fast corners, clock-domain crossings, equivalence with the RTL, DRC and LVS on the
kit's decks with no waiver, antennas, IR drop and the testbench, its coverage and mutants
on RTL and netlists. Flat timing across the hierarchy, clock insertion and skew, scan
shift through every chain and a four-state start of the top ran as the project's own
checks, and passed.

The supply grids' current on the workload, from the sign-off's drop analysis, stays within
the technology LEF's DC limits, taking each wire at the narrowest width that the layout
draws on its layer and each via as one cut. The highest share is 41.4% of that bound, on
the via from Metal4 to Metal5 in the stack beside a clk_fill buffer in the fill column.

The block carries its own fill. Decap cells fill the free row space wherever the router's
Metal1 leaves room, and fill shapes cover Metal2 to TopMetal2 wherever they keep their
spacing, except beside the wires of the paths nearest their setup limit. The top's
sign-off runs the kit's density rules on the whole layout, and every layer meets its
global and window limits with at least 2 points to spare (lowest Activ at 37.7%, run 22).
The lane's own layout does too (lowest Metal3 at 37.8%).
The chip's own fill step must therefore leave the block's area alone.

Crosstalk is not part of the sign-off. The router's estimate of it, which counts the
coupling to a neighbour switching in the same window twice for late edges, passes in both
modes at both corners at both levels after fill (``make crosstalk``, run 22). The lanes'
timing views can't tell which lane pins switch together, so at the top every neighbour of
a lane pin counts as switching.

The other open items are in the README.
