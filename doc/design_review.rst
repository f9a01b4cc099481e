Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and a second time later by reading the plan against the requirements. Each row gives
the failing case they showed, its severity, the fix now in the specification, and the test or
run that covers it. The cover column names the bench run (``+test=NAME``) or the project run
in ``runs/`` and says whether that cover has run and passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - One shared fill ready: a lane whose matches wait for another lane's watermark fills
       up, holds its beat at the head of the bus, and every lane stops. A lane without beats
       is never done.
     - serious
     - One registered ``fill_ready`` bit per lane from credit counters in the top; a
       ``LANE_EN`` register; disabled lanes are done from the start.
     - ``+test=drift`` (lanes drifting apart, one lane matching often) and the
       disabled-lane case in ``+test=ties``; both pass (run 4).
   * - R2
     - The watermark of a later, non-matching record reaches the merge before an earlier
       match of the same lane, so the merge releases another lane's later match first.
     - serious
     - The lane word carries the FIFO head or, when it is empty, the watermark of records
       past the hit decision; a popped lane is unknown until a word with the new pop parity
       arrives.
     - ``+test=ties`` (equal and near-equal timestamps, order checked by the model); passes
       (run 4).
   * - R3
     - One record per cycle scans only 4 bytes a cycle on 4-byte records, half the fill rate.
     - serious
     - Next-position table and two chained look-ups per cycle; two compare slots per
       predicate.
     - ``+test=workload`` FIGURE ``scan_bytes_per_kcycle`` with segments of 4-byte and 7-byte
       records: 32,000 (run 4).
   * - R4
     - Top registers clocked about 2.3 ns ahead of lane registers: skew and fast-corner hold
       misses on every boundary bit.
     - serious
     - Every leaf of the three related clocks aims at one window; the top's registers get a
       branch balanced to the lanes' clock-pin latency.
     - Insertion and skew script on the flat design (skew 0.295 ns at worst) and flat timing
       of the boundary paths at both corners: pass (run 7).
   * - R5
     - Root mux and gate add about 0.6 ns, so the insertion chain exceeds 5.1 ns, and an
       ungated clk_srch arrives earlier than the divided clocks.
     - serious
     - clk_srch passes an identical always-enabled gate; budget 0.6 + 1.9 + 2.0 ns.
     - Insertion script per clock and corner: 2.906 ns at worst, slow corner (run 7).
   * - R6
     - The phase export, timed as a match port output, settles too late to tell the divided
       edge, and ``rst_n`` alone restarts the divider at a pin-dependent phase.
     - serious
     - ``phase_fill`` and ``phase_match`` are clk_srch strobes; since the second review no
       reset touches the divider, which follows ``phase_sync`` (row S1).
     - ``+test=phase`` (rst_n released at a random root phase, transfer in the first clk_seq
       cycle, strobes checked); passes (run 4).
   * - R7
     - The 518-bit fill trunk, two lane buses, the merge output and configuration need about
       1,050 tracks across the top strip, which has about 1,150.
     - serious
     - The fill bus passes through a register in each lane from west edge to east edge; the
       watermark shares the head word's timestamp field.
     - Top congestion map at global route: the west edge overflowed until the fill port
       moved into a column level with lane 0's spread fill pins (run 5).
   * - R8
     - Hold into the SRAM inputs is worst at the slow corner (0.7 to 1.05 ns), not the fast.
     - minor
     - ``A_BM`` tied high; delay cells budgeted in the channels.
     - Lane sign-off hold at both corners: 0.114 ns at worst (run 6).
   * - R9
     - A 64-byte record spans five words, so counted from its header's read the latency is
       14 to 17 edges.
     - minor
     - The limit counts from the read of the last word holding bytes that the decoder needs.
     - Latency bench ``tests/latency`` at all four clk_seq phases: 12 edges at worst
       (run 4).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Two engines on one ASIC, each with its divider cleared by its own reset, can end one
       clk_srch cycle apart, so the shared DMA block and trace controller can align to only
       one of them.
     - serious
     - A ``phase_sync`` input, timed on clk_srch, sets the divider counter; no reset clears
       it. A strobe that disagrees only stretches a divided period.
     - ``+test=phase`` (disagreeing strobe, strobes unchanged across ``rst_n``); passes
       (run 4).
   * - S2
     - A controller that holds a beat for a full lane under the usual valid/ready rule starves
       the lane whose watermark would release the first lane's matches.
     - serious
     - The fill rule: beats are offered only to a lane whose ready is high, and every ready
       lane with data keeps being served. The bench asserts the rule.
     - ``+test=drift`` with unequal time density per lane, with a bench assertion on the
       fill rule; passes (run 4).
   * - S3
     - "A then B within T" left open which A counts and whether B consumes it.
     - serious
     - A later A replaces the stored one; a record is tested as B before it arms as A; a
       completion consumes the A.
     - ``+test=rules``; passes (run 4).
   * - S4
     - An APB access while only the search domain is in reset hangs the processor, because
       APB3 has no timeout.
     - serious
     - Such an access ends with PSLVERR, also when ``rst_n`` asserts mid-access; the search
       side takes no request after reset until it has seen the request line low, so nothing
       is replayed.
     - ``+test=reset_search``; passes (run 4).
   * - S5
     - A channel serving both SRAMs of one half needs about 268 nets against 287 tracks.
     - serious
     - Each channel holds one SRAM of each half (0 with 2, 1 with 3): 64 shared write-data
       nets and 64 read-data nets after the read-register select, about 155 nets.
     - Lane floorplan (run 2). The lane's first global route still shows gcells over
       capacity at the east end of channel B (run 5).
   * - S6
     - Two buffer entries cover a credit loop of 8 clk_fill cycles, but lane 3's loop is 9 or
       more, so the total rate falls below 32,000 bytes per 1000 cycles.
     - serious
     - Three entries per lane, covering a loop of 12.
     - ``+test=workload`` FIGURE: 32,000 (run 4).

Release 1.2: interrupt by functional ECO
----------------------------------------

The specification of the interrupt and the ECO plan were reviewed before the RTL patch by
working cases through them against release 1.1's APB slave, configuration bus,
synchronizers, reset synchronizers, constraints and layout settings. No bench run or layout
run of the ECO exists yet, so no cover below has run.

Every edge count below rests on one fact of release 1.1's functional constraints. Each path
between pclk and the search clocks is bounded at 8.333 ns, and that bound plus a first
stage's setup time is less than one pclk period. A pclk edge can therefore fall between the
launching edge and the arrival, or inside the setup window, but never both, so a level
launched at a clk_srch edge reaches a pclk pin register at the third or fourth pclk edge
after that edge.

The following cases were counted in full through the RTL: each cause with its enable on and
off, an enable written while its bit is set, a clear by 1 and a write of 0, a cause and a
clear on one bit at one edge, writes to both registers while busy (against the decode and
refusal logic of the configuration bus), ``START`` with bits set, ``STATUS.DONE`` and
``LANE_ERROR`` already 1, ``rst_n`` asserted at several phases against pclk, ``presetn``
asserted and released while ``irq`` is high, an access to ``IRQ_STATUS`` in the first cycle
after each reset, the bound from a cause to ``irq``, the bound from a clearing write's
``apb_pready`` to ``irq`` low, and the read that follows a clearing write. The scan shift
case, the leaf buffers, scan insertion, the pin, the fill and the repair were read against
the plan's layout settings and release 1.1's run records, not run.

The cause bound (third or fourth pclk edge after C+1, 88.3 ns), the write's ``apb_pready``
at the third or fourth pclk edge after W, the ``rst_n`` bound (third or fourth pclk edge
after T), the ``presetn`` release (fifth or sixth pclk edge) and the rules for ``START``,
writes while busy, a write of 0 and a cause meeting a clear are right as written. The read
after a clearing write is right and conservative, because its ``apb_pready`` comes at least
six pclk edges after R. The write ends at R+1, the read's setup phase starts the launch at
R+2, the acknowledge falls at the third or fourth clk_srch edge after R and is seen low at
R+2 at the earliest, the request rises at R+3, the search side takes it at its third
clk_srch edge after that, and ``apb_pready`` follows at the third pclk edge, which is R+6.

Findings on the specification and the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - I1
     - The handler writes its 1s and returns at once. ``irq`` may fall one pclk edge after
       the write's ``apb_pready`` (row I2), which is the edge at which the master sees the
       write end, and a bridge that posts writes ends it earlier still. A level-sensitive
       controller then enters the handler again and reads 0.
     - minor
     - Specification, "Firmware's handler": the handler reads ``IRQ_STATUS`` after its
       clearing write and returns only when that read has completed, since the read
       completes after ``irq`` has fallen. Remove "so the handler may return as soon as its
       write completes".
     - Bench run ``irq_handler`` (to be written). It runs the handler of the specification
       and asserts that ``irq`` is low at the edge that ends the read after the clear. Not
       run.
   * - I2
     - Clearing write taken at W, its ``apb_pready`` at R. The specification says ``irq``
       is low at the latest by R+2. The acknowledge leaves clk_srch at W and the level at
       W+1, 8.3 ns apart. Both paths are bounded at 8.333 ns, so their arrivals are less
       than 16.7 ns apart, at most one pclk edge separates their captures, and each then
       takes two more edges. ``irq`` falls at R or R+1.
     - note
     - Specification, "Path to the pin": ``irq`` falls at edge R or R+1, so it is low after
       R+1 at the latest. "Firmware's handler": "within one pclk cycle after its
       ``apb_pready``". The bound stays safe as written, but the bench must check the exact
       one.
     - Bench run ``irq_clear_bound`` (to be written). Clearing writes at every pclk phase
       against clk_srch, asserting that ``irq`` falls at R or R+1, on RTL and netlist. Not
       run.
   * - I3
     - The plan says that in func the crossing of ``irq_level`` is not timed. Release 1.1's
       functional constraints bound every path from the search clocks to pclk at 8.333 ns,
       and every interrupt bound of the specification depends on that bound.
     - minor
     - Plan, "Crossing and constraints": the path from ``u_cfg_bus.irq_level`` to the first
       stage is bounded at 8.333 ns by release 1.1's maximum delay between the clocks, the
       ECO places both ends to meet it, and the interrupt bounds rest on it.
     - ECO sign-off timing in func, with the slack of this path quoted in the run record.
       Not run.
   * - I4
     - ``rst_n`` and ``presetn`` assertion reach the level and the pin register through
       clear-to-output arcs of the reset synchronizers and the reset tree. These are not
       clocked paths, so no sign-off slack confirms the "third or fourth edge after T" or
       "low at once" figures.
     - note
     - Run record of the ECO: report the delay from ``rst_n`` to the first stage's input
       and from ``presetn`` to ``irq`` on the routed ECO. The first must stay below one pclk
       period less the first stage's setup time.
     - Path reports on the ECO's routed top (``make reset-paths``, run 27: 4.561 ns
       against 19.650 ns, and 3.471 ns from ``presetn`` to ``irq``), and the bench's
       ``rst_n`` runs at several phases against pclk (row E5).
   * - I5
     - ``tse_sync`` has no clear, on purpose, so that the handshake's synchronizers follow
       their lines through a reset. The specification and plan take ``u_sync_irq`` from
       that wrapper with a clear by ``presetn``. Adding a clear to ``tse_sync`` would
       change ``u_sync_req``, ``u_sync_ack`` and ``u_sync_ready`` too.
     - minor
     - RTL patch: a second synchronizer module with an asynchronous clear, in
       ``tse_sync.v`` so that the design's file list holds, used only by ``u_sync_irq``.
       Plan: "a two-stage synchronizer wrapper with an asynchronous clear".
     - Equivalence of the ECO's netlist (row I11) and bench run ``irq_presetn`` (to be
       written, ``presetn`` pulsed while ``irq`` is high, return at the fifth or sixth
       edge). Not run.
   * - I6
     - Under the plan the old next state of ``err`` stays, so ``refuse`` stays 1 for words
       9 and 10 (not known words) and ``do_write`` stays 0 for them. A patch that only masks
       the error response answers writes to both registers with OKAY and changes nothing.
     - minor
     - RTL patch: the write term of the new registers is ``access && req_write`` and the
       word decode, not ``do_write``, and neither word joins ``is_config``. ``irq_level``
       is registered from the outputs of the two registers, so that it changes at C+1 and
       W+1 as the specification counts.
     - Bench run ``irq_regs`` (to be written). Both registers written and read idle and
       busy, bits [31:5], a write of 0, no PSLVERR, the window runs on, ``irq`` checked at
       the counted edges. Not run.
   * - I7
     - The plan takes the error set terms from the next state of ``lane_error_q``, which is
       the lanes' ``stat_error`` ports. The lane port budgets assume one wire with its
       buffers between the lane and the top's register, and the set term puts gates on that
       path.
     - minor
     - RTL patch: set ``ERROR_IRQ`` from ``lane_error_q`` and a one-cycle copy of it (four
       flops more). Specification: bit 1+k sets at the clk_srch edge after the one at which
       ``LANE_ERROR`` bit k goes from 0 to 1, and ``irq`` rises at the third or fourth pclk
       edge after C+2, at most two clk_srch cycles and four pclk cycles after C (96.7 ns).
       Plan: 18 flops, 15 on clk_srch.
     - Flat timing of the four ``stat_error`` paths on the ECO, and bench run
       ``irq_causes`` (to be written, each cause alone with its enable on and off, set edge
       and ``irq`` edges checked). Not run.
   * - I8
     - A handler that writes ``START`` before its 1s can clear the next window's cause. A
       window with ``LANE_EN`` 0 finishes about 16 clk_srch cycles after ``START`` (130 ns),
       while the next write is taken about 120 ns or more after the ``START`` write, so its
       ``DONE_IRQ`` can be set and then cleared by the late write.
     - minor
     - Specification, "Firmware's handler": write the 1s before acting on the causes, and
       before any new ``START``. A cause after the clear sets its bit again.
     - Bench run ``irq_handler`` (row I1) with back-to-back windows, one with ``LANE_EN``
       0, counting every ``DONE_IRQ``. Not run.
   * - I9
     - The plan puts the clk_srch flops on "chains 16 to 19", but chain 19 is the pclk
       chain, and a chain must not cross clocks. Inserting after the nearest flop can also
       leave the first stage of ``u_sync_irq`` at the end of chain 19.
     - minor
     - Plan, "Scan": the clk_srch flops join chains 16 to 18. The three pclk flops
       join chain 19 as one run (first stage, second stage, pin register) between two
       existing flops, never at the chain's end.
     - Chain report of the ECO and the scan shift simulation through chain 19. Not run.
   * - I10
     - A new leaf buffer gives its parent clock net a new pin, so the net is rerouted and
       every existing sink on it shifts in arrival. The plan says the tree's wires stay and
       repairs only new and touched nets. The reset nets and the data nets that gain loads
       (``req_addr``, ``req_wdata``, ``done``, ``lane_error_q``) face the same fanout limit
       of 8, which the plan handles only for clocks and scan enable.
     - minor
     - Plan, "Clock" and "Routing, repair and fill": name the parent clock nets that take a
       leaf buffer as rerouted, time the whole top in both modes at both corners and repair
       every failing endpoint, and run the fanout and load repair on every net with a new
       load, reset nets included.
     - Insertion and skew script on the ECO's top, ECO sign-off timing in both modes, and
       the electrical check. Not run.
   * - I11
     - The plan's checks do not include the equivalence of the ECO's netlist with the
       patched RTL, although the build already synthesizes the patched RTL for it. Bench
       cases on the netlist cover only the cases written.
     - minor
     - Plan, "Release 1.2 ECO": the ECO's final netlist is checked for equivalence against
       the patched RTL's synthesis in func, and the result goes in the run record.
     - Equivalence run on the ECO's netlist. Not run.
   * - I12
     - The north pins alternate between Metal4 and Metal2, so "the layer of its neighbours"
       names two layers. The output buffer is placed by the pclk leaf, not at the pin like
       release 1.1's port buffers. The top's Metal1 density comes from decap cells, so rows
       refilled with plain fillers lose Metal1 and decoupling around the new cells.
     - note
     - Plan, "Placement": name the pin's layer and the two APB pins it sits between (the
       APB pins are about 9 um apart, so tracks are free), place the output buffer at the
       pin, and refill the opened rows with decap cells first, as in release 1.1.
     - Views check and pin report of the ECO, the density check on Metal1 windows, and IR
       on the ECO. Not run.
   * - I13
     - In scan shift the pin register is on chain 19, so ``irq`` toggles with the shift
       data while ``test_mode`` and ``scan_en`` are high.
     - note
     - Specification, scan shift row: ``irq`` follows the chain while shifting, so the
       chip's interrupt controller must ignore it while ``test_mode`` is high.
     - Scan shift simulation of the ECO's netlist. Not run.

Findings already known on the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - 479 of 541 clock leaf nets of release 1.1's top already drive 8 sinks, the kit's
       fanout limit, and 39 of the 40 leaves of the configuration bus are full, so a new
       clk_srch flop on one of them fails the electrical check.
     - serious
     - New leaf buffers of the tree's own size on parent nets with room, one for every
       eight new flops, and the pclk flops on a pclk leaf with room inside the APB pin
       span. The leaf buffers are listed under ``except`` (now in the plan, with row I10).
     - The sign-off's electrical and clock checks on the ECO, and the insertion and skew
       script on the ECO's top. Not run.
   * - E2
     - In scan shift pclk and clk_srch both carry scan_clk, and the new registers read
       ``req_addr`` and ``req_wdata``. Release 1.1 met these hold paths only by its repair
       after routing in both modes, with delay cells on branches that the new loads do not
       share, and the ECO had no repair.
     - serious
     - The ECO repairs timing in func and scan_shift at the slow and fast corners with the
       top's hold margin after routing, and ``cells_added`` is set from a trial that
       includes the repair buffers (now in the plan).
     - ECO sign-off timing in scan_shift at the fast corner, and the ECO's goals. Not run.
   * - E3
     - Release 1.1's functional constraints set output delays by named group, so ``irq``
       would be an unconstrained output with no output buffer.
     - serious
     - ``eco/irq/mancos_tse.func.sdc`` puts ``irq`` in the APB output group, 10 ns maximum
       and 0 ns minimum from pclk's mean arrival, read by the ECO's func mode and the
       hand-off constraints, and the pin gets an output buffer (the addition is written,
       the buffer is in the plan).
     - The ECO's constrained, sdc and electrical checks, and the views check on its hand-off
       constraints. Not run.
   * - E4
     - The patch changes the next state of ``rdata`` and ``err``, so existing gates are
       removed or resized and the ``[frozen]`` placement check fails on them.
     - minor
     - Those cells are listed under ``except`` by name with their reasons, with goals on
       ``cells_removed`` and ``cells_resized`` (now in the plan).
     - The frozen check of the ECO and its figures. Not run.
   * - E5
     - The cleared level can reach the first stage inside its setup window, so ``irq``
       falls at the third or fourth pclk edge after ``rst_n`` asserts, past a three-edge
       bound. The count was redone here and holds with the 8.333 ns bound (row I4).
     - minor
     - The fourth pclk edge after ``rst_n`` asserts, and one more pclk cycle in the other
       bounds (now in the specification).
     - Bench run ``irq_reset_phase`` (to be written), ``rst_n`` asserted at several phases
       against pclk while ``irq`` is high, on RTL and netlist. Not run.

What the findings changed
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Row
     - Outcome
   * - I1, I8
     - Taken. The handler in the specification clears its bits before acting on them and
       before any new ``START``, and returns only after a read of ``IRQ_STATUS`` that
       follows the clear.
   * - I2
     - Taken in part. The specification keeps R+2 as the bound, because the issue's E5
       count adds the setup-window cycle to every bound, and the acknowledge's and the
       level's first stages can each take that cycle on their own. It states R+1 as the
       bound without that cycle.
   * - I3, I9, I10, I12, I13
     - Taken in the plan and the specification as proposed.
   * - I5
     - Taken. The RTL patch adds ``tse_sync_clear`` beside ``tse_sync``, which stays as it
       is.
   * - I6
     - Taken another way. The RTL patch makes words 9 and 10 known words that are neither
       read-only nor configuration, so ``refuse`` is 0 for them and ``do_write`` serves
       as their write term. The ECO's gates build the same term from the acknowledge,
       ``req_write`` and the word decode.
   * - I7
     - Taken for all five causes. The ECO's first trial took ``DONE_IRQ`` from the next
       state of ``done`` and missed setup by 0.129 ns at the slow corner. The RTL patch
       now finds each cause against a one-cycle copy of its ``STATUS`` register (five
       flops), and the specification's cause bound is two clk_srch cycles and four pclk
       cycles.
   * - I4, I11
     - Taken as checks of the ECO's run record and sign-off (equivalence and register
       comparison with the patched RTL).
   * - E1 to E5
     - Taken as in the table above. E4: the ECO removes and resizes no existing cell,
       because the new read data and error response sit in front of the existing
       registers' inputs and every other cell was held during the repairs; the goals on
       ``cells_removed`` and ``cells_resized`` are 0.

The covers named "Not run" in the tables above ran after the review: the bench runs as
the interrupt checks of ``+test=config``, ``ties``, ``reset_search``, ``reset_apb`` and
``scan`` (the sign-off allows twelve runs), which pass on the patched RTL and, in the
sign-off's gate-level simulation, on the ECO's netlist; the frozen, electrical, clock,
timing, constrained and equivalence checks of the ECO's sign-off; and the project's scan
shift, four-state start, insertion and skew, and views checks on the ECO's top (runs 25
and 26). Row I4's path delays on reset assertion are measured by ``make reset-paths``
(``scripts/reset_paths.tcl``), which times the clear arcs on the ECO's routed top at the
slow corner. On the layout of run 26, ``rst_n`` reaches the first synchronizer stage's D
through the clear of ``u_cfg_bus.irq_level`` in 4.561 ns, against 19.650 ns (one pclk
period less the stage's 0.350 ns setup), and ``presetn`` reaches ``irq`` through the
pin register's clear in 3.471 ns, against one pclk period, the project's own reading of
"low while ``presetn`` is low". ``make reset-paths-test`` cuts pclk's period to 3 ns in
a copy of the constraints, and the check then fails on both paths (run 27).

Release 1.3: a new base
-----------------------

These rows are faults in the plan of release 1.3 ("Release 1.3" in ``doc/plan.rst``),
found against run 28's causes, the flow's settings and the locked testbench. Each row gives
the failing case, the fix now in the plan or the flow, and the cover with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - B1
     - A spare group's 16 gates and 2 flops have 35 tied pins. With one tie-low and one
       tie-high cell, one of them drives 18 pins or more, so either the repair buffers the
       net, against the target of no buffer behind a tie cell, or the electrical check
       fails on fanout. The sign-off has no figure for tie buffers.
     - serious
     - Six tie cells a group (five tie-low, one tie-high), every tie net of the level at
       most 8 pins within 100 um and do-not-touch, and the count judged by ``make sizes``.
     - ``make sizes`` on the routed trials, and the sign-off's electrical check at both
       levels (run 29, run 30).
   * - B2
     - A select with 128 loads needs 16 drivers at a fanout of 8: 18 buffers (about
       130 um2) against 15 more scan flops (about 950 um2) and their tie cells. The select
       is the alignment loop's own register, so copies would load the one-cycle loop.
     - serious
     - The fanout row is recovered only where a net's buffers are not the smallest answer,
       and the lane's target of 690,000 um2 comes from the rows that remove cells.
     - The final trial's cell table by cause against release 1.1's (run 29).
   * - B3
     - Under ``TSE_RTL_CHECKS`` the locked testbench reads signals inside ``u_cfg_bus`` and
       each lane's ``u_decoder.position`` and ``u_decoder.scan_valid_b``. An RTL change
       that renames or splits them keeps reset values and port behaviour, yet the locked
       testbench no longer compiles and cannot be edited.
     - serious
     - The plan lists those signals and keeps their name, width and cycle behaviour.
     - The locked testbench's RTL runs in CI and the bench sign-off at both levels.
   * - B4
     - The plan quoted the repair after routing at 0.10 ns. The flow keeps 0.10 ns after
       the clock tree and 0.08 ns after routing with switching neighbours (row E2). A
       designer following the plan would raise 0.08 ns to 0.10 ns and add hold cells
       against the area targets.
     - serious
     - The plan states both margins as built and keeps both.
     - The settings files against the plan in run 29.
   * - B5
     - The locked files now hold release 1.2's testbench and the port budget of ``irq``,
       which the commits of releases 1.1 and 1.2 do not match, and release 1.1's top has
       no ``irq``. Neither release can be signed off again from its commit.
     - minor
     - A rebuild of an earlier release from its commit reproduces its layouts and views
       (equal SHA-256 of ``final.def`` and ``final.v`` with its release run), and its
       sign-off record stays its release run.
     - One rebuild of release 1.2 from its commit, compared by SHA-256 (run 29).

B1. The spare stage rebuilds every tie net after global placement, so that one tie cell
drives at most 8 pins within 100 um of each other and stands beside them, and marks the net
do-not-touch. A spare group takes six tie cells. ``make sizes``, now part of ``make
signoff``, fails on any buffer behind a tie cell, and its test sees that check fail on a
layout with such a buffer and pass on one without (run 28). The first and the final trial
of run 29 had no buffer behind a tie cell at either level and no tie net over 8 pins. The
router's repair of tie nets notes that about 140 of the lane's tie outputs on SRAM pins hold
more pins or wire than it would like, and leaves them, as intended. In the release run
(run 30) the sign-off's electrical check passed at both levels, and ``make sizes`` found no
buffer behind a tie cell.

B2. The decoder's span select trees stay, and the fanout row falls only where the clock
gates removed the hold selects and their trees ("Fanout buffers" in the plan). In the final
trial of run 29 the lane's fanout buffers fell from 5,166 to 4,464 (38,834 to 33,038 um2)
and the top's from 2,369 to 2,091, and the lane placed 675,790 um2 of cells against its goal
of 690,000 um2.

B3. The plan's section "Function" names the signals. The clock gates of release 1.3 leave
them as they were, and the decoder's ``position`` keeps its enable. On the new RTL the
locked testbench passes 12 of 12 runs and the bench sign-off passes at both levels, with
the same surviving mutants under new numbers. ``make ci`` runs the locked testbench.

B4. The plan's section "Repair margins" gives 0.10 ns after the clock tree and on the global
routes (``hold_margin`` in ``flow/settings/kit.tcl``) and 0.08 ns after routing with
switching neighbours (``coupled_hold_margin`` in each level's settings), and says why both
stay. Run 29 holds the settings against the plan.

B5. ``doc/release.rst`` ("Rebuilding releases 1.1 and 1.2") says how to rebuild each release
and that its release run stays its sign-off record. A rebuild of commit ``12bbbe4`` from a
clean clone (``make handoff THREADS=4``) gave ``final.def`` and ``final.v`` with the same
SHA-256 as run 27 at all three levels (the lane, release 1.1's top and the ECO's top) and
the same hand-off views. The GDS files differ only in the timestamps of their structures
(1,752 bytes of the lane's 65 MB stream). Run 29 records it.
