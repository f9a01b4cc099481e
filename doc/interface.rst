Mancos-TSE interface
====================

Mancos-TSE is seen from outside through five port groups, an interrupt output and one APB3
register block.
This document gives every port and register, and the outcome wherever two requests can
meet on one resource. The trace format, the clocking and the internal units are in the
design plan (``doc/plan.rst``).

Conventions
-----------

All buses are little-endian: byte *i* of a bus sits in bits ``[8i+7:8i]``. A transfer on a
valid/ready port happens at a rising edge of the port's clock at which both are high.
"Cycle" without a clock name means a clk_srch cycle.

Top-level ports (``mancos_tse``)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_srch``
     - in
     - 1
     - (clock)
     - Main clock, 120 MHz (8.333 ns). North edge, centre.
   * - ``pclk``
     - in
     - 1
     - (clock)
     - APB clock, 50 MHz, asynchronous to clk_srch.
   * - ``rst_n``
     - in
     - 1
     - async
     - Search reset, active low. Asserts asynchronously, releases through a synchronizer.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low. Asserts asynchronously, releases through a synchronizer.
   * - ``phase_sync``
     - in
     - 1
     - clk_srch
     - Divider alignment strobe from the chip's phase source. High in a cycle that ends on
       a clk_srch edge at which clk_seq (and so clk_fill) must rise.
   * - ``phase_fill``
     - out
     - 1
     - clk_srch
     - High in each cycle that ends on a clk_fill rising edge. West edge.
   * - ``phase_match``
     - out
     - 1
     - clk_srch
     - High in each cycle that ends on a clk_seq rising edge. East edge.
   * - ``fill_valid``
     - in
     - 1
     - clk_fill
     - A beat is offered. West edge.
   * - ``fill_lane``
     - in
     - 2
     - clk_fill
     - Lane that the beat is for.
   * - ``fill_last``
     - in
     - 1
     - clk_fill
     - The beat is the last of this lane's data for the window.
   * - ``fill_data``
     - in
     - 512
     - clk_fill
     - One 64-byte trace block.
   * - ``fill_ready``
     - out
     - 4
     - clk_fill
     - Bit *k* high: lane *k* takes a beat at the next clk_fill edge. Registered.
   * - ``match_valid``
     - out
     - 1
     - clk_seq
     - A result word is offered. East edge.
   * - ``match_ready``
     - in
     - 1
     - clk_seq
     - The host DMA block takes the word.
   * - ``match_data``
     - out
     - 128
     - clk_seq
     - Result word (see `Result word`_).
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - APB3 byte address; bits [1:0] are ignored. North edge.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 controls.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid with ``apb_pready`` on a read.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - Transfer end and error response.
   * - ``irq``
     - out
     - 1
     - pclk
     - Interrupt request, active-high level (see `Interrupt`_). North edge, at the east
       end of the APB pins, on their layers. Low while ``presetn`` is low.
   * - ``scan_clk``
     - in
     - 1
     - (clock)
     - Scan shift clock, 25 MHz, used only in test mode.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects scan_clk at both root muxes and bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 shifts every chain.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - scan_clk
     - Chain *4k* to *4k+3* runs through lane *k*; chains 16 to 19 run through the top.

Functional mode holds ``test_mode`` and ``scan_en`` at 0.

Fill port
---------

The trace DRAM controller sends each lane's sub-stream as 64-byte beats on clk_fill. Beat
*j* of lane *k* is block *j* of lane *k*'s sub-stream, segment after segment, 128 beats a
segment. Block 127 of a segment is a copy of block 0 of the next segment, so the controller
sends it twice.

Each lane has three buffer entries behind the fill bus. ``fill_ready[k]`` is high while lane
*k* belongs to a running window, is enabled in ``LANE_EN``, has not yet received its last
beat, and has a buffer entry that no accepted beat will occupy.

Rules for the controller:

* It offers a beat (``fill_valid`` high) only for a lane whose ``fill_ready`` bit is high in
  that cycle. The beat is then taken at the next clk_fill edge. A beat offered to a lane whose
  ready is low is not taken and is not held by the engine; the controller must not rely on it.
* It keeps serving every lane whose ready is high and that has data left. A lane whose ready
  is low must never stop beats to the other lanes. Waiting on one lane can hang the window,
  because a lane's matches are released only when the other lanes' timestamps pass them.
* It marks the last beat of each enabled lane with ``fill_last``. A lane whose data ends
  inside a segment must carry an end-of-data header in that data.

``fill_ready[k]`` falls in the cycle after the beat that uses the last free entry, and again
after a beat with ``fill_last``. While ``rst_n`` is low, before ``START`` and after a lane's
last beat, its ready bit is low.

Match port
----------

Result words leave on clk_seq with ordinary valid/ready handshaking: once ``match_valid`` is
high, ``match_data`` holds until the word is taken. Words leave in merge order, which is
timestamp order with ties to the lower lane. The result FIFO holds 16 words; while it is full
the sequence unit, the merge and in turn the lanes wait, so back-pressure loses nothing.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [127:124]
     - ``rule_hits``
     - Bit *r* set: this record completed sequence rule *r*.
   * - [123:112]
     - ``hits``
     - Predicates that the record satisfied; bits at and above PREDICATES are 0.
   * - [111:110]
     - ``lane``
     - Lane that decoded the record.
   * - [109:104]
     - ``len_m1``
     - Record length minus one.
   * - [103:56]
     - ``ts``
     - Expanded 48-bit timestamp.
   * - [55:0]
     - ``tlp``
     - TLP bytes 0 to 6 of the record (byte *i* in bits [8i+7:8i]); bytes past the record's
       end are 0.

A word is written for a merged match when ``rule_hits`` is not zero or when
``hits & REPORT_MASK`` is not zero. Other matches update the rules and are dropped.

Phase ports
-----------

The divider counter that makes clk_fill and clk_seq is not cleared by any reset. It is set
by ``phase_sync``: when ``phase_sync`` is high at a clk_srch edge, the counter restarts there
as after a clk_seq edge, and the next clk_seq and clk_fill edges come 4 and 2 cycles later.
The edge itself is a clk_fill or clk_seq edge exactly when ``phase_fill`` or ``phase_match``
was high in the cycle before it. A strobe that
agrees with the current phase changes nothing. A strobe that disagrees only stretches one
clk_fill and one clk_seq period, never shortens one. Both engines of the ASIC and their
neighbours on the same root therefore share one phase, whatever the reset history.

``phase_fill`` and ``phase_match`` are clk_srch register outputs that show the phase in use,
so that a neighbour or a test can check it. Until the first ``phase_sync`` strobe the phase is
undefined; the chip must pulse ``phase_sync`` at least once after power-up, before
``rst_n`` is released. A periodic strobe every fourth cycle is the expected use. While ``phase_sync`` is held
high the counter stays at 0 and clk_fill and clk_seq stop; they resume on the new phase
after it falls. Do not hold ``phase_sync`` high during a ``START`` write, from its setup
phase to its ``apb_pready``. Strobes may go on. During such a hold the sequence unit and the
two counts take the ``START`` only at the next clk_seq edge, so they keep the previous
window's values while ``STATUS`` already shows the new window.

APB registers
-------------

APB3 with ``apb_pready`` wait states. Every access except to ``ID`` and ``PARAM`` crosses to
the search domain and back, which takes about eight pclk cycles. Addresses are byte
addresses of 32-bit registers.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D545345
     - Fixed identification.
   * - 0x004
     - ``PARAM``
     - RO
     - see text
     - [3:0] PREDICATES, [7:4] lanes (4).
   * - 0x008
     - ``CTRL``
     - WO
     - 0
     - [0] ``START``: writing 1 starts a window. Reads 0.
   * - 0x00C
     - ``LANE_EN``
     - RW
     - 0xF
     - [3:0] lanes that have data in the next window.
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - [0] ``BUSY`` window running; [1] ``DONE`` window finished since its start;
       [5:2] ``LANE_DONE``; [9:6] ``LANE_ERROR`` format error seen in the lane.
   * - 0x014
     - ``PRED_EN``
     - RW
     - 0
     - [P-1:0] predicate enables. A disabled predicate never hits.
   * - 0x018
     - ``REPORT_MASK``
     - RW
     - 0
     - [P-1:0] predicates whose hits produce a result word on their own.
   * - 0x01C
     - ``MATCH_COUNT``
     - RO
     - 0
     - Matches merged in this window.
   * - 0x020
     - ``RESULT_COUNT``
     - RO
     - 0
     - Result words written in this window.
   * - 0x024
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``DONE_IRQ``: set when ``STATUS.DONE`` goes from 0 to 1. [4:1] ``ERROR_IRQ``:
       bit 1+k is set when ``STATUS.LANE_ERROR`` bit k goes from 0 to 1. A bit stays set
       until software writes 1 to it; writing 0 leaves it as it is.
   * - 0x028
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0] one enable for each bit of ``IRQ_STATUS``.
   * - 0x040 + 16r
     - ``RULE_A_SEL``\ *r*
     - RW
     - 0
     - [P-1:0] predicates that count as A for rule *r* (r = 0 to 3).
   * - 0x044 + 16r
     - ``RULE_B_SEL``\ *r*
     - RW
     - 0
     - [P-1:0] predicates that count as B.
   * - 0x048 + 16r
     - ``RULE_WINDOW``\ *r*
     - RW
     - 0
     - [31:0] T, the longest distance from A to B in timestamp ticks.
   * - 0x100 + 32p
     - ``PRED_VALUE0``\ *p*
     - WO
     - 0
     - Key bits [31:0] to compare for predicate *p* (p below PREDICATES).
   * - 0x104 + 32p
     - ``PRED_VALUE1``\ *p*
     - WO
     - 0
     - Key bits [63:32].
   * - 0x108 + 32p
     - ``PRED_VALUE2``\ *p*
     - WO
     - 0
     - Key bits [71:64] in [7:0].
   * - 0x10C + 32p
     - ``PRED_MASK0``\ *p*
     - WO
     - 0
     - Mask bits [31:0]; a 1 compares that key bit.
   * - 0x110 + 32p
     - ``PRED_MASK1``\ *p*
     - WO
     - 0
     - Mask bits [63:32].
   * - 0x114 + 32p
     - ``PRED_MASK2``\ *p*
     - WO
     - 0
     - Mask bits [71:64] in [7:0].

Unlisted bits read 0 and ignore writes. Predicate registers are write-only because each lane
holds its own copy; they read as 0, and software keeps its own copy.

Error responses
~~~~~~~~~~~~~~~

An access ends with ``apb_pslverr`` high, and no effect, when:

* its address is not in the table, or it writes a read-only register;
* it writes ``CTRL``, ``LANE_EN``, ``PRED_EN``, ``REPORT_MASK``, a rule or a predicate
  register while ``STATUS.BUSY`` is 1 (configuration is written only while idle, so the
  configuration paths keep single-cycle timing);
* it needs the search domain while ``rst_n`` holds it in reset, or ``rst_n`` asserts while
  the access waits. An access that starts in reset is served if ``rst_n`` rises by the
  fourth pclk edge after the edge at which the access starts, and ends with PSLVERR if
  ``rst_n`` rises after the sixth; between the two, either can happen. If ``rst_n`` asserts
  within the last three pclk cycles before the access would have ended, it may also end
  normally, and a write's effect is then lost with the reset. After a PSLVERR the pclk side
  drops the request, and the search domain, once out of
  reset, takes no request until it has seen the request line low, so the access is never
  replayed. A write that the search domain had already done before the reset is lost with
  the rest of its state.

Reads of ``ID`` and ``PARAM`` never fail. A write to either ends with PSLVERR.

Register details
~~~~~~~~~~~~~~~~

* An access starts when ``apb_psel`` is high and the slave is idle, in the setup or the
  access phase, so an access whose setup phase falls inside the release of ``presetn`` is
  still answered.
* ``apb_penable`` is not read. ``apb_pready`` is high for one cycle, and the slave is idle
  again in the next, so a master can hold ``apb_psel`` high from one access phase straight
  into the next transfer's setup phase, and each transfer is taken once.
* ``apb_pslverr`` and ``apb_prdata`` keep their values after a transfer ends, through the
  next transfer's setup phase and wait states. They are valid only in the cycle in which
  ``apb_pready`` is high.
* ``STATUS.BUSY`` reads 1 from the first access after the ``START`` write has completed
  until the window is done. A ``CTRL`` write of 0 while idle does nothing.
* ``LANE_DONE`` shows the merge's view: a lane disabled in ``LANE_EN`` reads 1, and every
  bit reads 0 for 16 cycles after the search side takes the ``START`` write, so at most 16
  cycles after its ``apb_pready``, until the lanes show the new window.
* ``DONE`` is set once every result word of the window is in the result FIFO; words may
  still wait there for the host. When ``DONE`` reads 1, ``LANE_DONE``, ``LANE_ERROR``,
  ``MATCH_COUNT`` and ``RESULT_COUNT`` hold the window's final values.
* ``LANE_ERROR`` is cleared by ``START`` and sticky within the window.
* ``MATCH_COUNT`` counts the matches that the sequence unit has taken.
* A format error ends the segment where it is found. In a lane's last segment of fewer than
  128 beats, a header or a record end past the last delivered beat is a format error, so
  data that ends there on a record boundary without an end-of-data marker also reports one.
  A last segment of 128 beats needs no marker, and it ends at a header position in block 127
  or past it without a format error.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two fill beats for one lane
     - Taken in order, one per clk_fill edge at most; the lane writes them in order.
   * - A beat offered with its lane's ready low
     - Not taken, no effect (a controller fault; the testbench flags it).
   * - Configuration write while a window runs
     - PSLVERR, no effect.
   * - ``START`` while busy
     - PSLVERR, the window runs on.
   * - Pop of one lane and a new watermark of another in one cycle
     - Both take effect; the popped lane counts as unknown until its next word.
   * - Equal timestamps in several lanes
     - Released lowest lane first.
   * - One record that satisfies A and B of a rule
     - Tested as B first (against the stored A), then stored as the new A.
   * - ``rst_n`` during a fill beat or a result word
     - The beat and every buffered beat are lost; ``match_valid`` falls at once. After
       release, no beat is taken before ``START``.
   * - ``presetn`` during an APB access
     - The access is dropped. A write that reached the search domain takes effect.
   * - ``rst_n`` during an APB access
     - PSLVERR, no replay (see above).
   * - ``phase_sync`` disagreeing with the phase
     - One clk_fill and one clk_seq period stretch; no transfer is lost at either port
       because each port's handshake is on its own clock.

Resets
------

``rst_n`` alone resets the search family: lanes, merge, sequence unit, result FIFO and the
search-side registers, which return to their reset values. The APB side keeps running and
answers as described above. The divider counter keeps its phase. While ``rst_n`` is low
``fill_ready`` and ``match_valid`` are low. The release is seen at the second clk_srch edge
after ``rst_n`` rises; an APB access in the first pclk cycle after that succeeds once the
handshake has seen its request line low.

``presetn`` alone resets the APB side. The search domain keeps its registers and any window
runs on. While ``presetn`` is low ``apb_pready`` is low.

Interrupt
---------

``irq`` tells the control processor that a window has finished or that a lane has seen a
format error, so that it need not poll ``STATUS``. It is high while any bit is set in both
``IRQ_STATUS`` and ``IRQ_ENABLE``: ``|(IRQ_STATUS & IRQ_ENABLE)``. Bits [31:5] of both
registers read 0 and ignore writes.

Both registers are search-side registers on clk_srch, beside ``STATUS``, and are reset by
``rst_n`` alone. They may be read and written while a window runs: an access to either never
ends with PSLVERR, busy or not. A ``START`` write changes neither register; it clears
``STATUS.DONE`` and the lanes clear ``LANE_ERROR``, so the next finish or error sets its bit
again, but a bit that is still set stays set.

A cause sets its bit one clk_srch edge after the edge at which the ``STATUS`` bit goes from
0 to 1, because the step is found against a copy of ``STATUS`` from the edge before. A write
of 1 clears its bit at the clk_srch edge at which the search side takes the write (the edge
that raises the acknowledge). When a cause and a clearing write meet on one bit at one edge,
the cause wins and the bit stays set. A ``STATUS`` bit that stays 1 is not a new cause, so a
bit that is cleared while ``STATUS.DONE`` or ``LANE_ERROR`` stays 1 stays clear.

Path to the pin
~~~~~~~~~~~~~~~

The masked level ``|(IRQ_STATUS & IRQ_ENABLE)`` is a clk_srch register. It crosses to pclk
through a two-stage synchronizer of the synchronizer wrapper, and one pclk register drives
``irq`` through the output buffer. ``presetn`` clears the two synchronizer stages and the pin
register asynchronously, through the APB side's reset synchronizer; ``rst_n`` clears the two
registers and the masked level. Counting edges below, the first stage may take a new level
at the first pclk edge after it changes or, when the change falls inside that flop's setup
window, at the next one; every bound includes that extra pclk cycle. The bounds also rest on the
limit of 8.333 ns that the constraints put on every path between pclk and the search clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - From
     - ``irq`` follows
   * - A ``STATUS`` bit that goes from 0 to 1 at clk_srch edge C, with its enable set
     - The ``IRQ_STATUS`` bit sets at C+1, the masked level at C+2, and ``irq`` rises at
       the third or fourth pclk edge after C+2: at most two clk_srch cycles and four pclk
       cycles after C (96.7 ns at 120 MHz and 50 MHz), plus the pin's clock-to-output time.
   * - ``IRQ_ENABLE`` written at edge W with a set bit newly enabled
     - The masked level rises at W+1, and ``irq`` at the third or fourth pclk edge after
       it.
   * - A clearing write taken at clk_srch edge W that leaves no enabled bit set; its
       ``apb_pready`` rises at pclk edge R
     - ``irq`` falls at the third or fourth pclk edge after edge W+1. R is the third or
       fourth pclk edge after W, so ``irq`` is low at the latest by pclk edge R+2, and may
       already be low at R. R+2 is reached only where the acknowledge's first stage takes
       its value early and the level's late; otherwise ``irq`` is low by R+1.
   * - A read of ``IRQ_STATUS`` that follows the clearing write
     - Crosses the same domains: its request rises only after the clearing write's
       acknowledge has fallen and been seen on the pclk side, so its ``apb_pready`` comes at
       least five pclk cycles after R, when ``irq`` has already fallen. It reads the
       cleared value.
   * - ``rst_n`` asserted at any time T
     - Both registers and the masked level clear at once; ``irq`` falls at the third or
       fourth pclk edge after T, by the fourth at the latest.
   * - ``presetn`` asserted
     - ``irq`` is low at once (the reset synchronizer's reset-to-output time and the pin's
       AND with the APB reset) and stays low while
       ``presetn`` is low. The search side keeps both registers.
   * - ``presetn`` released while enabled bits are set
     - ``irq`` returns high at the fifth or sixth pclk edge after ``presetn`` rises (two
       edges of the reset synchronizer, then the two stages and the pin register).

Where interrupt requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A cause and a write of 1 to the same bit at one clk_srch edge
     - The bit stays set and ``irq`` stays high (if enabled).
   * - A cause and a write of 1 to another bit at one edge
     - The written bit clears, the cause's bit sets.
   * - A write of 0 to a set bit
     - No effect.
   * - ``IRQ_STATUS`` or ``IRQ_ENABLE`` written while ``STATUS.BUSY`` is 1
     - Taken as while idle; no PSLVERR, and the window runs on.
   * - ``START`` written while ``IRQ_STATUS`` has bits set
     - The bits stay set and ``irq`` stays as it is. The window starts as usual.
   * - ``IRQ_ENABLE`` bit cleared while its status bit is set
     - ``irq`` falls as after a clearing write, unless another enabled bit is set; the
       status bit stays set.
   * - ``rst_n`` asserted while ``irq`` is high
     - Bits and enables clear, ``irq`` falls by the fourth pclk edge, and stays low after
       the release until a new cause with its enable set. An access that meets the reset
       ends as the other search-side accesses do (see "Error responses").
   * - ``presetn`` asserted while ``irq`` is high
     - ``irq`` falls at once. The bits stay set, so after the release ``irq`` returns high
       by the sixth pclk edge unless software clears them first.
   * - An access to ``IRQ_STATUS`` in the first pclk cycle after either reset ends
     - Served as any search-side access in that cycle (see "Resets"): after ``rst_n`` it
       reads 0; after ``presetn`` it reads the kept bits.
   * - Scan shift (``test_mode`` and ``scan_en`` high)
     - The interrupt's registers are on the scan chains, and their content after shift is
       the chain's. ``irq`` follows the pin register, so it toggles while the chains shift.
       The chip's interrupt controller must ignore ``irq`` while ``test_mode`` is high. A
       functional reset follows before use.

Firmware's handler
~~~~~~~~~~~~~~~~~~

1. Read ``IRQ_STATUS``.
2. Write the set bits back as 1s, before acting on them and before any new ``START``. A
   window with few records can finish within about 130 ns of its ``START``, so a clear
   written after a ``START`` could remove that window's ``DONE_IRQ``.
3. Handle each bit that was set: ``STATUS`` for a finished window, the lane's format error
   for an error bit.
4. Read ``IRQ_STATUS`` once more, and return only when that read has completed. ``irq`` may
   still be high for up to two pclk cycles after the clearing write's ``apb_pready``, but it
   is low before any later access completes. A cause that arrives during the handler keeps
   its bit set, and the read shows it.

Lane partition ports (``tse_lane``)
-----------------------------------

The lane is hardened once and placed four times as ``u_lane0`` to ``u_lane3``. Every lane
port is registered on both sides of the boundary. ``match_valid`` is low from reset until
the first window start and high from then on; the lane shows the new window's word from the
second edge after its configuration register takes the start write, and its watermark is 0
until the first record of the window passes the match decision.

.. list-table::
   :header-rows: 1
   :widths: 20 6 10 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_srch``, ``clk_fill``
     - in
     - 1 each
     - (clock)
     - From the root gates in the top.
   * - ``rst_n``
     - in
     - 1
     - clk_srch
     - Search reset, released on a clk_srch edge by the top.
   * - ``fill_in_valid``, ``fill_in_lane``, ``fill_in_last``, ``fill_in_data``
     - in
     - 1, 2, 1, 512
     - clk_fill
     - Fill bus from the west. The lane keeps a beat whose lane field is 0.
   * - ``fill_out_valid``, ``fill_out_lane``, ``fill_out_last``, ``fill_out_data``
     - out
     - 1, 2, 1, 512
     - clk_fill
     - Fill bus to the east: other beats, with the lane field less one.
   * - ``fill_credit``
     - out
     - 1
     - clk_fill
     - One pulse for each buffer entry freed.
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 7, 32
     - clk_srch
     - Configuration writes: predicate *p* word *w* at ``8p + w``; ``PRED_EN`` at 0x7F;
       window start at 0x7E.
   * - ``match_valid``, ``match_head``, ``match_done``, ``match_tag``
     - out
     - 1 each
     - clk_srch
     - Lane word: valid, head of the match FIFO (1) or watermark (0), lane done, pop parity.
   * - ``match_ts``, ``match_hits``, ``match_len``, ``match_tlp``
     - out
     - 48, P, 6, 56
     - clk_srch
     - Head fields, or in ``match_ts`` the watermark.
   * - ``match_pop``
     - in
     - 1
     - clk_srch
     - Takes the head. ``match_tag`` toggles when the pop takes effect. A pop while the
       FIFO is empty is ignored and does not toggle the tag.
   * - ``stat_busy``, ``stat_error``
     - out
     - 1 each
     - clk_srch
     - Lane scanning; sticky format error.
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan_clk
     - Test controls and the lane's four chains.
