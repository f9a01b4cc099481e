Mancos-TSE design plan
======================

Mancos-TSE scans a window of compressed PCIe trace for records that match programmed
predicates, orders the matches of its four lanes by timestamp and applies four sequence rules
before it hands result words to the host DMA block. The analyzer's search ASIC carries two
engines, one per link direction. The engine is built in IHP SG13G2 at 120 MHz as two levels:
the lane partition ``tse_lane``, hardened once and placed four times (``u_lane0`` to
``u_lane3``), and the top ``mancos_tse``. This plan is the specification. Ports and registers
are in ``doc/interface.rst``.

Trace format
------------

Sub-streams and segments
~~~~~~~~~~~~~~~~~~~~~~~~

A trace window is four sub-streams, one per lane. Each is in timestamp order; the four are
interleaved in time. A sub-stream is a run of 8 KB segments. A segment is 128 blocks of 64
bytes, and block 127 of every segment is a copy of block 0 of the next one.

Byte 0 of each block is its pointer byte. Bytes 1 to 63 are payload. The payload of a
segment, block after block with the pointer bytes removed, is a run of records packed without
gaps. A payload position is written (block, offset) with offset 1 to 63.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pointer value
     - Meaning
   * - 0
     - No record header starts in this block.
   * - 1 to 63
     - Offset of the first record header that starts in this block.
   * - 64 to 255
     - Not used. The decoder does not read pointers after block 0 of a segment, so such a
       value there is ignored; in block 0 it is a format error.

Records
~~~~~~~

A record is 4 to 64 bytes. Byte 0 is its header.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Header bits
     - Meaning
   * - [7:6]
     - Kind. 0: delta record. 1: full-timestamp record. 2 and 3: format error.
   * - [5:0]
     - Length minus one (``len_m1``). At least 3 for a delta record and 6 for a
       full-timestamp record; less is a format error.

A header byte of 0x00 is the end-of-data marker. It ends the segment's records and, in a
lane's last segment, its data.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Kind
     - Bytes
     - Contents
   * - Delta record
     - 1
     - Timestamp delta, 0 to 255 ticks, added to the previous record's timestamp.
   * - Delta record
     - 2 to L-1
     - TLP bytes 0 to L-3.
   * - Full-timestamp record
     - 1 to 6
     - 48-bit timestamp, little-endian.
   * - Full-timestamp record
     - 7 to L-1
     - TLP bytes 0 to L-8.

The TLP bytes are the captured header of the TLP, DW0 first, and as much of its payload as
the record holds. A TLP byte past the record's end reads as 0 wherever a field uses it.

The timestamp carried into a segment is 0, so each segment decodes on its own. An encoder
puts a full-timestamp record first in every segment, and wherever a delta would pass 255.

Which records a segment decodes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first header of a segment is at (0, pointer of block 0). If that pointer is 0, the record
that covers block 0 ends inside it at the latest, so the first header is at (1, 1). Each later
header follows the previous record by its length. A segment decodes every record whose header
starts in blocks 0 to 126; such a record may end in block 127. Decoding of a segment stops at
the first of:

* a header position in block 127 or past it, where block 127 was delivered (that record
  belongs to the next segment);
* an end-of-data marker;
* a format error, which sets the lane's sticky ``LANE_ERROR`` bit; the records before it
  stand, the rest of the segment is skipped;
* in the lane's last segment, a record that runs past the last beat delivered, which is a
  format error too.

Fields and the predicate key
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every decoded record gives the fields below. Predicates compare the 72-bit key.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Width
     - Source
   * - ``ts``
     - 48
     - Expanded timestamp.
   * - ``kind``
     - 2
     - Header [7:6].
   * - ``len_m1``
     - 6
     - Header [5:0].
   * - ``tlp``
     - 64
     - TLP bytes 0 to 7 (fmt and type, TC and attributes, length, requester ID, tag, byte
       enables for a memory request).
   * - key
     - 72
     - ``{kind, len_m1, tlp}``: ``tlp`` in key [63:0], ``len_m1`` in [69:64], ``kind`` in
       [71:70].

Predicate *p* hits a record when it is enabled in ``PRED_EN`` and
``((key ^ VALUE[p]) & MASK[p]) == 0``. A record is a match when any predicate hits. Its hit
vector has bit *p* set for each predicate that hits.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 54

   * - Clock
     - Period (ns)
     - Made by
     - Drives
   * - clk_srch
     - 8.333
     - pin, north edge centre
     - SRAMs, readers, decoders, predicates, match FIFOs, merge, configuration
   * - clk_fill
     - 16.666
     - root clock gate, open every second clk_srch cycle
     - fill port, fill bus, lane fill writers
   * - clk_seq
     - 33.332
     - root clock gate, open every fourth cycle
     - sequence unit, result FIFO, match port
   * - pclk
     - 20.0
     - pin, asynchronous
     - APB registers, interrupt synchronizer and pin register
   * - scan_clk
     - 40.0
     - pin, scan shift only
     - every flop in mode scan_shift

Setup uncertainty is 3% of each period; hold uncertainty is 50 ps.

The root is a clock mux (``tse_clock_mux``: clk_srch or scan_clk) followed by three identical
clock gates (``tse_clock_gate`` on sg13g2_slgcp_1), placed together beside the clk_srch pin.
The clk_srch gate is always enabled and kept by dont_touch, so all three related clocks see
the same root delay and are balanced as one tree. The clk_fill and clk_seq gates take their
enables from the divider counter. clk_fill and clk_seq are generated clocks on the gate
outputs (edges 1, 2, 5 and 1, 2, 9 of clk_srch). Every path between the three is timed in
both directions, without clock groups or false paths among them.

Divider phase
~~~~~~~~~~~~~

The divider is a two-bit counter on clk_srch. It counts up by one each cycle and is set to 0
at each clk_srch edge at which ``phase_sync`` is high. The clk_seq gate opens for each edge at
which the counter leaves 3, and the clk_fill gate for each edge at which it leaves 1 or 3,
also where ``phase_sync`` sets it to 0 at that edge. ``phase_fill`` and ``phase_match`` are
registers that are high in the cycle before those edges.

No reset clears the counter. A reset of one engine therefore cannot move its phase away from
the other engine and from the neighbours on the same root, which all follow the same
``phase_sync``. A strobe that disagrees with the counter delays the next divided edges, so a
divided period is never cut short. In mode scan_shift the divider gates are held open and the
counter shifts with the rest of the flops.

Resets
~~~~~~

``rst_n`` resets the search family (clk_srch, clk_fill, clk_seq) and ``presetn`` the APB
domain. Each asserts asynchronously and releases through a ``tse_reset_sync`` in the top, on
clk_srch and pclk. The lanes receive a pipelined copy of the search reset released on a
clk_srch edge. In test mode the synchronizers are bypassed and the pins control reset.

Registers behind a storage clock gate that need a reset value (the predicates' VALUE and
MASK) reset asynchronously and, in addition, see clock edges during reset: each such gate
also opens while a register sampled from the lane reset on clk_srch shows reset, and the
write stays qualified by its own enable, so the one open edge after release changes
nothing. They are then cleared even where the lane reset is low from the start and never
falls, as in a two-state simulation from a random start, and the reset tree stays out of
the gate's enable path.

A reset of one domain alone leaves the other running (see the interface's Resets section).
No port accepts a transfer while the logic behind it is in reset: ``fill_ready`` and
``match_valid`` are low during ``rst_n``, ``apb_pready`` is low during ``presetn``, and an APB
access that needs the search domain during ``rst_n`` ends with PSLVERR. ``irq`` is low while
``presetn`` is low.

Modes
~~~~~

``func`` holds ``test_mode`` and ``scan_en`` at 0. In ``scan_shift`` ``test_mode`` selects
scan_clk at both root muxes (clk_srch and pclk), holds the divider gates open and the SRAM
enables low, and ``scan_en`` is 1, so every flop shifts on scan_clk.

Data flow and units
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 54

   * - Unit
     - Level
     - Clock
     - Job
   * - ``tse_fill_port``
     - top
     - clk_fill
     - fill pin registers, per-lane credit counters that make ``fill_ready[3:0]``, lane enables
   * - ``tse_fill_writer``
     - lane
     - clk_fill, clk_srch
     - fill bus pass-through register, three-entry beat buffer, writes of each beat as four
       128-bit words, a credit for each freed entry
   * - ``tse_sram_bank``
     - lane
     - clk_srch
     - four ``tse_sram_512x64``; half 0 is SRAMs 0 (bits 63:0) and 1 (bits 127:64), half 1 is
       SRAMs 2 and 3; each half is 512 x 128 bits, one segment
   * - ``tse_reader``
     - lane
     - clk_srch
     - ping-pong control, read address, read registers at the SRAM pins, word stream to the
       decoder
   * - ``tse_decoder``
     - lane
     - clk_srch
     - pointer removal, next-position table, alignment loop retiring up to two records a
       cycle, field extraction, timestamp expansion
   * - ``tse_predicate`` x P
     - lane
     - clk_srch
     - masked compare of the key, two compare slots sharing one set of registers
   * - ``tse_match_fifo``
     - lane
     - clk_srch
     - eight entries, two writes a cycle, lane word with the head or the watermark
   * - ``tse_apb_regs``
     - top
     - pclk
     - APB3 slave, request and acknowledge handshake to the search domain, interrupt
       synchronizer and pin register
   * - ``tse_cfg_bus``
     - top
     - clk_srch
     - register decode, top registers, interrupt registers and level, broadcast of lane
       configuration
   * - ``tse_merge``
     - top
     - clk_srch
     - timestamp-order merge of four lanes, ties to the lower lane
   * - ``tse_seq``
     - top
     - clk_seq
     - four rules, each "A then B within T"
   * - ``tse_result_fifo``
     - top
     - clk_seq
     - sixteen 128-bit entries to the match port
   * - ``tse_clkrst``
     - top
     - all
     - root muxes and gates, divider counter, phase outputs, reset synchronizers

PREDICATES (P) is set once for both levels in ``rtl/tse_defs.vh``.

Fill
~~~~

The 512-bit bus is registered at the west pins in ``tse_fill_port``, enters lane 0 at its
west edge and passes through one register in every lane to the next, so the wide bus never
crosses the top's strip. A lane keeps a beat whose lane field is 0 and passes the others on
with the field less one. Each lane buffers its beats in three entries and writes each one as
four 128-bit words into its fill half, one word a cycle. The top holds a credit counter per
lane, loaded with 3 at ``START``, and raises ``fill_ready[k]`` only while lane *k* has a
credit, so a lane that is full never stops the others. The credit loop from a beat on the pins
to its credit back in the counter is at most 12 clk_fill cycles, which three entries cover at
the full rate of one beat every four clk_fill cycles per lane.

Ping-pong halves
~~~~~~~~~~~~~~~~

Each half holds one segment. The writer fills one half while the reader scans the other. A
half becomes the scan half when its 128 beats (or the lane's last beat) are written and the
decoder has finished the previous segment. The reader then streams the half's words to the
decoder from address 0, ahead of demand, and stops when the decoder reports the end of the
segment.

Decoder
~~~~~~~

The decoder removes the pointer bytes, computes for every byte in its window the position
that follows a record whose header is that byte (the next-position table), and runs the
alignment loop: two chained look-ups in that table per cycle, so it retires up to two records
a cycle. The loop is register to register inside the decoder. Field extraction then takes up
to 15 bytes from each retired header and expands the timestamps. A 4-byte record stream thus
scans 8 bytes a cycle per lane, as fast as fill brings them.

Predicates and the match FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each predicate compares both retired records in one cycle. A record with any hit is written
to the lane's match FIFO (eight entries, two writes a cycle). The lane word at the boundary
carries the FIFO head or, when the FIFO is empty, the watermark: the timestamp of the last
record past the hit decision, with the done flag once the lane's last segment has been
decoded and its FIFO is empty. The watermark therefore never passes a match still in flight.
When the FIFO is full the decoder stops.

Decoder and match FIFO pipelines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder works on raw byte addresses. A position is the byte address within the segment,
pointer bytes included, with a two-bit segment number above it, so consecutive segments follow
each other in one address space. The decoder keeps the last four words it took from the reader
(64 raw bytes) in a window, each word in the slot given by its word address modulo 4. When a
word enters the window, the decoder also stores a 7-bit entry for each of its 16 bytes, which
holds the low seven bits of the position that follows a record whose header is that byte. The
entry depends only on the byte and its offset in the block, so it is computed from the incoming
word alone, with the pointer bytes that the record crosses already skipped. A next position
never falls on offset 0 of a block, so offset 0 codes a header that ends the segment, as
``0x00`` for the end-of-data marker and ``0x40`` for a bad kind or length.

Stages
^^^^^^

Edges count from the edge at which the SRAM samples the address of the last word that a
record needs.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Edge
     - Register
     - Contents
   * - 1
     - read register
     - The reader's register at the SRAM pins. Its output goes straight into the window when
       the reader's skid buffer is empty.
   * - 2
     - window
     - The word and its 16 next-position entries.
   * - 3
     - loop register
     - The position of the next header, and the raw 16-byte spans of up to two retired
       records.
   * - 4
     - field register
     - For each record: the 72-bit key and the expanded 48-bit timestamp.
   * - 5
     - lane word
     - Compares, match decision, FIFO write and the output word, all in one cycle.

The lane word therefore shows a match at edge 5, which leaves the top 11 edges of the limit of
16. When records are shorter than a word, the loop runs behind the reader, and a record also
waits behind the earlier records of its own lane that are already in the window and in the
reader's skid buffer. That wait is contention in the sense of the latency limit.

Alignment loop
^^^^^^^^^^^^^^

Each cycle the loop makes two chained look-ups in the table. The entry at the current
position gives the second header, and the entry at the second header gives the position after
it. The loop counts how many words are loaded from the current header's word onwards, so it
knows from the looked-up positions whether a record's last byte and the next header are in the
window. It then retires up to two records:

* The first record is retired when its header is loaded, is neither an end marker nor bad,
  and either its last byte is loaded or its first 16 bytes are.
* The second record is retired only when the first is complete, the second header is
  outside block 127, both the second header and the word of its successor are loaded, and the
  second header is neither an end marker nor bad. Any other case waits one cycle and is then
  handled as a first record.

A record whose last byte is not yet loaded leaves the loop with its first 16 bytes and waits
in the loop register until the word with its last byte arrives. The loop has already moved to
the next header, so the window never has to hold a whole record, and four words are enough.
The window takes a new word while fewer than four words lie at or after the current header's
word.

The loop retires two records a cycle whenever both lie in the window. The reader's 16 bytes a
cycle then limit records longer than 8 bytes, which still arrive faster than the fill brings
them. A segment of 4-byte records holds about 2,000 records in blocks 0 to 126, which the loop
retires in about 1,000 cycles, against the 1,024 cycles in which the fill brings a segment at
one beat every eight cycles. The testbench's sustained workload checks this margin.

Field stage
^^^^^^^^^^^

The field stage removes the pointer byte from each span, takes the header, the timestamp or
delta and TLP bytes 0 to 7, and sets the TLP bytes at and past the record's end to 0. A
record that is first in its segment expands from 0. The second record's timestamp follows the
first record's in the same cycle.

Segment change
^^^^^^^^^^^^^^

The decoder pulses ``seg_done`` in the cycle after it takes ``word_final``, or in the cycle
after the loop ends the segment if ``word_final`` has not been taken by then. In the first
case the loop is still working through the last words in the window while the reader starts
on the next segment, so the next segment's first words arrive behind them in the same window.
The loop spends at least one cycle between segments (mostly waiting for the next segment's
word 0). It finds the first header of the next segment from
the pointer byte of its word 0.

Decoding of a segment ends, and the next segment starts, for these reasons:

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - Case
     - Format error
     - Records of the case
   * - Header position in block 127 or past it, where block 127 was delivered
     - no
     - none
   * - End-of-data marker
     - no
     - none
   * - Bad kind or length
     - yes
     - none
   * - Pointer of block 0 from 64 to 255
     - yes
     - none in the segment
   * - Header, or a record's last byte, past the last word delivered for the segment
     - yes
     - the record is not reported

The last case applies only once ``word_final`` has been taken, so in practice to the lane's
last segment. A lane whose data ends exactly at a record boundary inside a segment without an
end-of-data marker therefore reports a format error. After the lane's last segment the decoder passes an
end mark down the pipeline, and the lane sets ``match_done`` when the mark has reached the
FIFO and the FIFO is empty.

Match FIFO
^^^^^^^^^^

The FIFO has eight entries of 110 + P bits (timestamp, hits, ``len_m1`` and TLP bytes 0 to 6)
and takes up to two records a cycle, in order. A record is written when any enabled predicate
hits. The output register is reloaded every cycle with the oldest entry after this cycle's pop
and writes, so a record written into an empty FIFO shows at once. While the FIFO is empty, the
output register holds the watermark instead. The watermark is the timestamp of the last record that
passed the match decision, matched or not.

While the FIFO holds seven or eight entries, its room flag holds the loop, the loop register
and the field register; the window keeps taking words. A ``match_pop`` takes effect only while
the FIFO holds an entry, and then toggles ``match_tag`` in the same lane word that shows the
next head or the watermark.

A window-start write reaches the lane's configuration register at one edge, is decoded at the
next, and clears the lane at the one after it. You will therefore see the new window's lane
word from the second edge after the configuration register took the write, and the merge must
not use an earlier word as the new window's.

Merge
~~~~~

The merge keeps, for each lane, its latest word. A lane is unknown from the pop of its head
until a word with the new ``match_tag`` arrives. A lane disabled in ``LANE_EN`` counts as done
from the start. The merge releases the head (t, i) with the smallest timestamp, ties to the
lower lane, once every other lane j is done, has a head, or has a watermark w with t < w, or
t = w and i < j. Since a lane's records come in timestamp order, no later match can then
precede the released one.

The merge is three clk_srch stages deep. The input register takes the four lane words
(edge 6 of the latency count). The order stage registers the six pairwise timestamp
compares, built as prefix trees, with the lane state they pair with (edge 7). The release
decision and the one-hot select then start from registers and load the choice register
(edge 8), which holds its word until a clk_seq edge takes it; the sequence unit captures at
the next clk_seq edge (edges 9 to 12). The select takes the released head from the input
register, one word ahead of the order stage. That is safe because a lane that can be
released has no pop in flight, so its head cannot have changed (assertion
``a_head_steady``). The merge hands over at most one match per five cycles, with one lane
backed up or several, because a popped lane stays unknown for the five cycles of its pop
round trip and no head is released past an unknown lane.

Sequence rules
~~~~~~~~~~~~~~

Each rule r has A and B predicate selections and a window T. For every merged match in order,
with hit vector h and timestamp t:

1. If ``h & B_SEL`` is not zero, rule r is armed and t - a_ts <= T, the rule completes: its bit
   is set in ``rule_hits`` and the rule is disarmed.
2. Then, if ``h & A_SEL`` is not zero, the rule is armed with a_ts = t. A new A replaces the
   stored one.

So with T = 100, A at 100, A at 150 and B at 210 complete the rule (210 - 150 = 60), and a
second B at 220 does not, because the first B consumed the A. A record that satisfies A and B
completes the rule against an earlier A and is then stored as the new A; it never completes
the rule by itself. A rule whose A or B selection is 0 never completes. Rules are disarmed at
``START``.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Fill brings 64 bytes a clk_fill cycle, which is 32 bytes a clk_srch cycle for the four lanes
together and 8 per lane. The testbench's sustained workload reports
``FIGURE scan_bytes_per_kcycle N``: bytes delivered by the fill port and scanned by the four
lanes, per 1000 clk_srch cycles, counted over whole segments in steady state, with segments
of 4-byte and 7-byte records among realistic ones. The specification's minimum is 32,000, so
the lanes must never hold the fill bus back. The figure holds with sparse matches (the
workload case matches 120 of its 22,578 records) and with each lane's timestamps advancing
with its bytes. Denser matches, or lanes far apart in time, fill the match FIFOs while their
matches wait for the merge, and slow the scan.

Latency counts clk_srch edges from the edge at which an SRAM samples the read address of the
last word that holds bytes the decoder needs for a record, to the clk_seq edge at which the
sequence unit captures the match. It is measured without contention: the decoder holds no
earlier record of its lane still to retire, the FIFOs are empty and the other lanes'
watermarks are already past the match. The limit is 16 edges at every clk_seq phase.

FIFO depths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - FIFO
     - Entries
     - Reason
   * - Lane beat buffer
     - 3
     - covers the 12-cycle credit loop at the full fill rate
   * - Match FIFO
     - 8
     - absorbs a burst of matches while other lanes' watermarks lag
   * - Result FIFO
     - 16
     - covers the host DMA block's pauses at quarter rate

Interrupt
---------

The output ``irq`` tells the control processor that a window has finished or that a lane
has seen a format error, so that it need not poll ``STATUS``, whose every read crosses to
the search domain and back (about eight pclk cycles). ``doc/interface.rst`` (section
"Interrupt") specifies the pin, the registers ``IRQ_STATUS`` and ``IRQ_ENABLE``, and every
bound from a cause or a clear to the pin.

Registers
~~~~~~~~~

The configuration bus (``u_cfg_bus``, clk_srch, search reset) holds the interrupt's
registers beside ``STATUS``:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Register
     - Bits
     - Job
   * - ``irq_status``
     - 5
     - ``IRQ_STATUS`` (word 9, byte offset 0x024): set by a cause, cleared by a write of 1
   * - ``irq_enable``
     - 5
     - ``IRQ_ENABLE`` (word 10, byte offset 0x028)
   * - ``done_seen``, ``lane_error_seen``
     - 1, 4
     - ``done`` and ``lane_error_q`` as the edge before took them
   * - ``irq_level``
     - 1
     - the masked level ``|(irq_status & irq_enable)``

A cause is a step from 0 to 1 of a ``STATUS`` register against its copy in ``done_seen`` or
``lane_error_seen``. A trial that took the step from the register's next state instead put
two gates behind the window-end logic, and that path missed setup by 0.129 ns at the slow
corner, so the copies keep every cause gate off the paths into ``STATUS``. A cause wins over
a clearing write to the same bit. The two words are decoded from ``req_addr`` and answered
through ``rdata`` and ``err`` like every other word, but neither is a configuration word, so
both may be written while a window runs.

The APB side (``u_apb_regs``, pclk, APB reset) holds the synchronizer ``u_sync_irq`` and the
pin register ``irq_pin``. The synchronizer is ``tse_sync_clear``, the two-stage synchronizer
with an asynchronous clear in ``rtl/tse_sync_clear.v``. The pin register drives ``irq``
through an AND with the APB reset and an output buffer, and the pin stands on the north
edge at the east end of the APB pins, on their layers. The AND holds the pin low while the
APB reset is asserted whatever state the register starts in: the sign-off's gate-level runs
of the lane start the top's RTL from random states, and in one of them the synchronized
reset was low from the start, so its clear never fired and ``irq`` stayed high after
``presetn`` fell (run 30). The interrupt holds 19 flops, 16 of them on
clk_srch. They are scan flops stitched with the other flops of their clock root, so the
pin register is on the pclk chain and ``irq`` toggles while the chains shift.

Crossing and constraints
~~~~~~~~~~~~~~~~~~~~~~~~

``u_cfg_bus.irq_level`` crosses to pclk through ``u_apb_regs.u_sync_irq``, and the top's
sign-off configuration lists it with the synchronizer scheme. Its source is a register with
no logic after it, so the first stage sees one changing bit at a time. In func the path
from ``irq_level`` to the first stage falls under the maximum delay of 8.333 ns that the
functional constraints put on every path between pclk and the search clocks, and the
interrupt's bounds rest on that limit. In scan_shift both ends take scan_clk, so the path is
a hold path between two branches of one clock, timed and repaired like every other shift
path. The same holds for the paths from ``req_addr`` and ``req_wdata`` into the interrupt's
registers.

``irq`` is in the APB output group of ``constraints/mancos_tse.func.sdc``, with 10 ns maximum
and 0 ns minimum from pclk's mean arrival. The top's locked limits give it a port budget of
its own in func, output 0 to 10 ns against pclk's mean arrival, as the APB outputs have. In
scan_shift every output, ``irq`` among them, has 16 ns and 0 ns from scan_clk's mean arrival
(40% of the period), so that mode names no interrupt constraint.

Reset behaviour
~~~~~~~~~~~~~~~

``presetn`` clears the synchronizer and the pin register and, through the APB reset,
masks the pin, so ``irq`` is low while ``presetn`` is low. ``rst_n`` clears both registers and the level. The cleared level may
reach the first stage inside its setup window, so ``irq`` falls by the fourth pclk edge
after ``rst_n`` asserts, one pclk cycle later than a level that meets setup. These
assertion paths end on no clocked check, so the sign-off gives them no slack, and ``make
reset-paths`` times them on the routed top at the slow corner with the clear arcs timed:
``rst_n`` to the first stage's input within one pclk period less that flop's setup time,
and ``presetn`` to ``irq`` within one pclk period.

Size
----

The requirements estimate about 79,000 placed cells for the engine, about 16,000 for each
lane and 15,000 for the top, with PREDICATES planned at 8, and the first floorplan
estimate gave the lane about 0.50 mm2 of cells. No figure was given for a unit, so each
unit below is compared with its level. With PREDICATES at 6, the bottom of its range, the
engine measures about 126,000 cells at synthesis and 177,000 placed, 2.2 times the
estimate. Counts are of standard cells. The 16 SRAMs and the fill and decap cells are left
out. The figures of this section are release 1.1's. Section "Release 1.3" gives the counts
of the new base.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 16 16 16

   * - Level
     - Copies
     - Cells at synthesis
     - Cells placed
     - Estimate
     - Placed over estimate
   * - ``tse_lane``
     - 4
     - 28,592
     - 39,157
     - 16,000
     - 2.45
   * - ``mancos_tse`` without lanes
     - 1
     - 11,414
     - 20,719
     - 15,000
     - 1.38
   * - Engine
     -
     - 125,782
     - 177,347
     - 79,000
     - 2.24

The synthesis counts are those of run 14's netlists, which ``make LEVEL-synth`` wrote
again, byte for byte, from release 1.1's RTL. The placed counts are from run 14's routed
layouts. ``make sizes SIZE_BUILD=FOLDER`` counts every figure of the tables below from the
build in FOLDER, except the decoder's register bits, which are read from the RTL.

Units at synthesis
~~~~~~~~~~~~~~~~~~

The synthesized netlists are flat, and only registers keep their unit's name, so you
count units in a second synthesis of each level (``make sizes``). It runs the same script
on the same inputs with the unit modules kept apart. No logic then crosses a unit's ports,
which costs the lane 1,391 cells (4.9%) and the top 348 (3.0%), mostly inverters and
buffers at the ports, with the same registers. The bank wrappers' row, for one, holds 512
inverters in pairs on the read data that leaves the module. The clock root stays flat, because the
constraints name its gates' pins by their flat path, so its row holds only its registers,
clock gates and muxes. Cell area is the sum of the cells' LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 18 14

   * - Lane unit
     - Cells
     - Registers
     - Area (um2)
     - Share
   * - Decoder
     - 12,871
     - 1,582
     - 178,473
     - 42.9%
   * - Match FIFO
     - 5,252
     - 1,108
     - 89,599
     - 17.5%
   * - Predicates (6, about 790 cells each)
     - 4,726
     - 870
     - 81,258
     - 15.8%
   * - Fill writer
     - 3,835
     - 2,229
     - 125,415
     - 12.8%
   * - Reader
     - 2,239
     - 583
     - 42,932
     - 7.5%
   * - Bank wrappers (the four SRAMs left out)
     - 601
     - 0
     - 3,540
     - 2.0%
   * - Lane's own registers and port buffers
     - 459
     - 50
     - 5,048
     - 1.5%
   * - Sum with the units kept
     - 29,983
     - 6,422
     - 526,265
     -
   * - Flat netlist (run 14)
     - 28,592
     - 6,422
     - 517,144
     -
   * - Estimate
     - 16,000
     -
     - 500,000
     -
   * - Flat netlist over the estimate
     - 1.79
     -
     - 1.03
     -

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 18 14

   * - Top unit
     - Cells
     - Registers
     - Area (um2)
     - Share
   * - Result FIFO
     - 4,317
     - 2,061
     - 124,085
     - 36.7%
   * - Sequence unit
     - 2,851
     - 509
     - 47,445
     - 24.2%
   * - Merge
     - 2,282
     - 643
     - 47,260
     - 19.4%
   * - Configuration bus and top registers
     - 1,218
     - 278
     - 21,726
     - 10.4%
   * - Fill port
     - 604
     - 536
     - 26,873
     - 5.1%
   * - APB registers
     - 316
     - 86
     - 6,185
     - 2.7%
   * - Clock root (registers, gates and muxes)
     - 15
     - 10
     - 622
     - 0.1%
   * - Top's own logic and port buffers, the clock root's gates included
     - 159
     - 0
     - 1,203
     - 1.4%
   * - Sum with the units kept
     - 11,762
     - 4,123
     - 275,399
     -
   * - Flat netlist (run 14)
     - 11,414
     - 4,123
     - 272,775
     -
   * - Estimate
     - 15,000
     -
     -
     -
   * - Flat netlist over the estimate
     - 0.76
     -
     -
     -

Cells that layout adds
~~~~~~~~~~~~~~~~~~~~~~

``scripts/cell_counts.py`` sorts every cell of a routed DEF. A cell that keeps its name
from the synthesized netlist is counted as such, and the others by the names that the flow
gives them (``rebuffer``, ``fanout``, ``max_cap``, ``load_slew`` and ``split`` for repair
buffers, ``hold`` for hold repair, ``clkbuf`` and ``*_align_*`` for the clock trees,
``input``, ``output`` and ``*_buffer`` for port buffers, ``ANTENNA`` and
``block_antenna`` for antenna cells, ``remap`` for gates that timing repair rebuilds) and
by their cell. A delay cell counts as hold repair under any name. A repair buffer belongs
to the scan-enable tree when the buffers ahead of it lead to the ``scan_en`` port, and
sits behind a tie cell when they lead to one. A cell of no known kind stops the count.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Cells, run 14
     - ``tse_lane``
     - ``mancos_tse``
   * - Synthesized netlist
     - 28,592
     - 11,414
   * - Synthesis cells that layout removed, mostly buffers and inverters
     - -2,888
     - -702
   * - Fanout, load and slew buffers
     - 5,166
     - 2,686
   * - Scan-enable tree
     - 1,113
     - 673
   * - Buffers behind tie cells
     - 781
     - 605
   * - Hold repair, delay cells
     - 1,011
     - 1,544
   * - Hold repair, buffers
     - 1,773
     - 2,370
   * - Clock buffers
     - 1,184
     - 728
   * - Port buffers
     - 643
     - 181
   * - Tie cells
     - 828
     - 0
   * - Antenna cells
     - 666
     - 1,220
   * - Gates rebuilt by timing repair
     - 288
     - 0
   * - Placed cells
     - 39,157
     - 20,719
   * - Fill cells (not counted)
     - 43,070
     - 77,200
   * - Decap cells (not counted)
     - 29,586
     - 73,722

Layout adds 37% to the lane and 82% to the top. The kit's flops all have a reset pin, so
every register without a reset has its RESET_B tied high through a tie cell, and the
buffers behind it carry that net to thousands of flops. Every flop takes ``scan_en`` once
it is swapped for its scan twin, so the enable needs a tree of its own. Hold repair keeps
0.10 ns in hand after the clock tree and 0.08 ns after routing with switching neighbours, at
the slow and fast corners together, mostly on short paths into registers. The lane's fill
ports carry hold budgets, and at the top most port buffers on the fill data inputs became
delay cells. The top's antenna cells sit at the lanes' pins.
The lane's placed count matches the 39,157 cells that the utilization check measures in
run 14. Release 1.3 gives each row a cause and a fix, and its counts stand in "Area at its
causes" under "Release 1.3".

Departures from the plan
~~~~~~~~~~~~~~~~~~~~~~~~

The lane exceeds its estimate by 12,592 cells at synthesis, which is about the size of its
decoder alone. Its cell area is still within 3% of the estimate, because its cells are
small: 18 um2 on average, against the 31 um2 that the estimate implies. The decoder holds
1,582 registers:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Decoder register
     - Bits
   * - Window, four 128-bit words
     - 512
   * - Next-position table, 16 entries of 7 bits for each word
     - 448
   * - Loop register, raw 16-byte spans of two records
     - 256
   * - Field register, two 72-bit keys and two 48-bit timestamps
     - 240
   * - Running timestamp
     - 48
   * - Position, fill count, offsets and control
     - 78

In release 1.1 none of these registers was behind a clock gate, so each enabled bit had its
own hold multiplexer. From release 1.3 the four window slots with their table entries, the
loop register and the field register sit behind one clock gate for each shared enable. The
position, the running timestamp and the control bits keep their enables on clk_srch, because
the position is the alignment loop's own register and a gate on the running timestamp made
its adder loop slower at synthesis. Most of the logic serves the two records that the loop
retires each cycle, the fix of review finding R3 (``doc/design_review.rst``). Each record needs a 16-byte span
that may start at any of the 64 bytes of the window, so two selectors of 128 bits from 64
byte positions sit between the window and the loop register, and their selects fan out to
every bit. They are the widest selection in the decoder. The two chained look-ups each pick 7 bits from 64 table
entries, the second from the first one's result. Every incoming word computes 16 table
entries, each with an add and a compare of the record length. The field stage removes the
pointer byte from both spans, clears the TLP bytes past each record's end, and expands
both timestamps with three 48-bit adders, because the second record's timestamp follows
the first one's in the same cycle.

The other large units follow from their widths as well. The match FIFO takes two records
a cycle into eight entries of 116 bits and reloads its output from any entry every cycle.
The fill writer holds three 512-bit beat entries behind clock gates. The result FIFO holds
15 entries of 128 bits and its output register, and the sequence unit subtracts and
compares 48-bit timestamps for each of its four rules. The top is below its estimate at
synthesis and exceeds it only once placed, by the hold repair at its fill inputs, the
antenna cells at the lanes' pins and its buffer trees. The counts are those of the frozen
RTL, with nothing added or removed to move them. Each predicate costs about 790 cells at
synthesis, so PREDICATES at 12 would add about 4,700 cells to every lane.

Floorplan and power
-------------------

Release 1.3's outline is sized from a routed trial of both levels with the area fixes and
the spare cells in place (run 29 in ``runs/``). The lane's core holds the four SRAMs and
the routed cell area at 56%, and the top is four lanes in a row with the fill column. The
numbers below are what ``flow/settings/tse_lane.tcl`` and ``flow/settings/mancos_tse.tcl``
hold. "Outline of release 1.3" below compares the outline with release 1.1's.

Utilization is standard-cell area, clock and repair buffers included, over the core area
less the macro area. Fill and decap cells do not count. ``scripts/check_floorplan.tcl``
measures it on the placed layout, and it also judges the die area against the goal in the
level's sign-off configuration.

Lane outline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Quantity
     - Value
     - Unit
   * - Routed standard cells of the trial, spare cells included
     - 674,000
     - um2
   * - Free core at 56%
     - 1,203,571
     - um2
   * - Four SRAMs of 784.48 x 191.34 um
     - 600,410
     - um2
   * - Core area wanted
     - 1,803,981
     - um2
   * - Core height, 420 rows of 3.78 um
     - 1,587.60
     - um
   * - Core width, 2,363 sites of 0.48 um
     - 1,134.24
     - um
   * - Core area
     - 1,800,719
     - um2

At a height of 1.4 times the width, the wanted core is 1,135.2 x 1,589.2 um. The height is
rounded down to whole rows and the width set to whole sites at a ratio of 1.4, which gives
1.3997. The core is 0.2% below the wanted area, so utilization is 56.15% at 674,000 um2 of
cells and 56.3% at the final trial's 675,790 um2. A margin of 4.80 um on the west and east
sides and 3.78 um on the south and north sides makes the die 1,143.84 x 1,595.16 um
(1,824,608 um2).

The four SRAMs form a column on the core's west edge, starting at its south-west corner.
SRAM 0 (mirrored, MX) and SRAM 2 (R0) face their pin edges across channel A, and SRAM 1
(MX) and SRAM 3 (R0) across channel B. Each channel is 61.92 um between the SRAMs, which
is 60.48 um rounded up to whole rows, and holds 13 rows once the halos are cut. The pairs
are 9.00 um apart, which the halos close.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - SRAM
     - Orientation
     - Lower left (um)
     - Pin edge faces
   * - u_sram0
     - MX
     - 4.80, 3.78
     - channel A, above
   * - u_sram2
     - R0
     - 4.80, 257.04
     - channel A, below
   * - u_sram1
     - MX
     - 4.80, 457.38
     - channel B, above
   * - u_sram3
     - R0
     - 4.80, 710.64
     - channel B, below

The column is 898.2 um tall, so the north region above it and its halo is about 685 um
tall over the full width. The strip east of the column is 345.0 um wide, wider than the
240 um that the decoder needs, because the 56% target fixes the area and the 1.4 ratio
fixes the shape.

Every macro has a halo of 4.80 um, made of cut rows and a placement blockage. Placement
blockages with a density limit must not be used in the channels: the detailed placer
treats them as hard and empties the channels, which moved the read registers up to
800 um away in a trial.

The pins of the lane are:

.. list-table::
   :header-rows: 1
   :widths: 14 22 26 38

   * - Edge
     - Share of the edge
     - Layers
     - Ports
   * - west
     - 0.58 to 0.98
     - Metal3, Metal5 in turn
     - fill_in_*
   * - east
     - 0.58 to 0.98
     - Metal3, Metal5 in turn
     - fill_out_*, level with fill_in_*
   * - north
     - 0.02 to 0.16
     - Metal4, Metal2 in turn
     - test_mode, scan_en, scan_in, scan_out, fill_credit
   * - north
     - 0.18 to 0.42
     - Metal4, Metal2 in turn
     - cfg_*
   * - north
     - 0.46 to 0.54
     - Metal4, Metal2 in turn
     - clk_srch, clk_fill, rst_n
   * - north
     - 0.58 to 0.98
     - Metal4, Metal2 in turn
     - match_*, stat_*

The 516 fill pins on each side lie between 925 and 1,562 um, 18 um clear of the SRAM
column and its halo, over the rest of the north region. They are 1.24 um apart on average,
three horizontal tracks for most pins and two for the rest. Each fill_out pin is at exactly
the height of the fill_in pin of the same name, so the bus crosses the channel to the next
lane straight. The span of 637 um gives the bus 1,516 tracks on each of Metal3 and Metal5
at the lane's edge, 2,047 once the router's capacity cuts on those layers (half on Metal3,
15% on Metal5) are taken off, so the 516 wires use a quarter of them.

Top outline
~~~~~~~~~~~

The four lanes stand in a row on the south edge of the core, all in R0 so that each lane's
fill outputs face the next lane's fill inputs. West of lane 0 a column holds the fill port:
its pin registers, ready registers and credit counters. Each fill bit runs straight from
its pin on the die's west edge through its register into lane 0 at the same height.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Quantity
     - Value
     - Unit
   * - West margin
     - 4.80
     - um
   * - Fill column
     - 120.00
     - um
   * - Halo between the fill column and lane 0
     - 4.80
     - um
   * - Four lanes
     - 4 x 1,143.84
     - um
   * - Three channels between lanes
     - 3 x 24.00
     - um
   * - East margin
     - 4.80
     - um
   * - Die width
     - 4,781.76
     - um
   * - Die height at 2.5:1, rounded to whole rows (504 rows and 7.56 um of margin)
     - 1,912.68
     - um
   * - Strip above the lanes
     - 309.96
     - um

The core is 9,942 sites by 504 rows, and the die (9,145,977 um2) is 2.500 times as wide as
it is tall. The fill column is sized from the cells that sit level with lane 0's 637 um of
fill pins, one set for each bit:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Cells of the fill path, one set per bit
     - Value
     - Unit
   * - 516 pin registers (scan flops of 63.50 um2)
     - 32,768
     - um2
   * - 516 delay cells as the fill data inputs' port buffers
     - 8,426
     - um2
   * - Antenna cells at lane 0's fill inputs, at most 516
     - 2,807
     - um2
   * - Total, at most
     - 44,001
     - um2
   * - Width at the top's placement density of 0.60 over 637 um
     - 115.1
     - um

The width stays at 120.00 um (250 sites), as in release 1.1, whose 646 um of fill pins
asked for 113.5 um. Only the fill inputs whose nets span more than 100 um take an
antenna cell ("Antenna cells" under "Release 1.3"), 215 of them in the final trial. The
column then holds 47,670 um2 of cells, 42,941 um2 of them level with the fill pins, which is
56.2% of that part of the column. The credit counters, ready registers and the column's clock and
scan buffers sit above the fill pins, beside the strip. Across each edge of the column the
516 bits have the same 2,047 tracks as at the lane's edge, so the bus takes a quarter of
them and the column's own wires run in the rest.

The top's own logic (10,396 cells and 263,251 um2 at synthesis, 393,253 um2 routed in the
final trial) fills about 22% of the core less the lanes, so the strip has room for the
clock root, repair and the routing across it. The placer packs it at a target density of
0.85: at 0.60 it spread the cells over the whole strip, and the long wires took repeaters
and hold cells, 401,240 um2 against 393,253 um2 at 0.85 (run 29, trials 10 and 12). The lane row, channels included, is kept free of cells:
the channels carry only the fill bus from one lane's output registers to the next lane's
inputs, and repair buffers placed there pulled wires over the lanes. A region holds the
fill port's cells in the column, from the row of lane 0's lowest fill input to 50 um above
its highest one. A region that reached the top of the core let placement spread the
registers up to 590 um from their pins. The legalizer keeps every other cell out of a
region, so the flow adds to it each buffer, delay cell and antenna cell that later steps
put beside the fill port and that serves only its cells.

The top's fill pins on the west edge sit level with lane 0's fill_in pins. The fill_ready
pins and phase_fill are on the west edge just above them, the match port and phase_match
on the east edge in the strip, and the APB port, clocks, resets and test pins in the middle
of the north edge. scan_clk stands between clk_srch and pclk, beside both root muxes.

Outline of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Each level's sign-off configuration (``signoff/tse_lane.toml``, ``signoff/mancos_tse.toml``)
bounds its die area by the new outline as a goal. The locked die area goals keep release
1.1's outline as the ceiling.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 22 14 12

   * - Level
     - Die, release 1.3 (um)
     - Goal (um2)
     - Die, release 1.1 (um)
     - Area, release 1.1 (um2)
     - Locked ceiling (um2)
   * - tse_lane
     - 1,143.84 x 1,595.16
     - 1,824,608
     - 1,159.68 x 1,617.84
     - 1,876,177
     - 1,876,200
   * - mancos_tse
     - 4,781.76 x 1,912.68
     - 9,145,977
     - 4,845.12 x 1,939.14
     - 9,395,366
     - 9,395,400

Release 1.1's lane was sized from an early synthesis with PREDICATES = 8 (run 1), which
expected 700,770 um2 of cells and gave a core of 2,396 sites by 426 rows. The routed lane of
the frozen RTL then measured 697,238 um2 and 55.7% (run 9), and release 1.1 signed off at
707,306 um2 and 56.5%. Its top was built from those lanes in the same way as release
1.3's.

Power
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 16 36

   * - Level
     - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - lane
     - Metal1
     - 0.44
     - rows
     - rails under the cells
   * - lane
     - Metal5
     - 2.00
     - 11.34
     - across each SRAM, joined to its VDD!, VDDARRAY! and VSS! pins on Metal4
   * - lane
     - TopMetal1
     - 4.00
     - 45.60
     - straps over the whole lane, the lane's supply pins
   * - top
     - Metal1
     - 0.44
     - rows
     - rails in the strip, the fill column and the channels
   * - top
     - TopMetal1
     - 2.20
     - 75.60
     - straps in the strip, the fill column and the channels
   * - top
     - TopMetal2
     - 5.00
     - 40.00
     - straps across the die, joined to the lanes' TopMetal1 pins

The lane's Metal1 rails reach TopMetal1 through stacked vias. The SRAM grid reaches 2 um
past each SRAM, short of the cut rows, so the rails beside an SRAM still meet a TopMetal1
strap. The power grid stage stops if any supply pin is on no net or if either supply is
not in one piece.

Density and fill
~~~~~~~~~~~~~~~~

The kit's density rules apply to the whole die, so the sign-off judges them on the top's
layout, which holds the lanes' fill and owns TopMetal2 over them. Every layer should stand
at least 2 points inside its window. A metal-only ECO, a rerouted net or a change to the
lanes' fill then can't move a layer out of its window, and the top's Metal3 at 1.0 point
(run 14) was close enough for one trial top to fall under it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layer
     - Window (%)
     - Aim (%)
     - Source of the density
   * - Activ
     - 35 to 55
     - 37 to 53
     - cells, decap cells (44% Activ) and fill cells (37%)
   * - GatPoly
     - from 15
     - from 17
     - cells and decap cells
   * - Metal1
     - 35 to 60
     - 37 to 58
     - cell metal and rails, decap cells (50% Metal1) and fill cells (24%)
   * - Metal2 to Metal5
     - 35 to 60
     - 37 to 58
     - wires, supply straps and metal fill of 1 to 5 um, long side along the layer
   * - TopMetal1, TopMetal2
     - 25 to 70
     - 27 to 68
     - straps and metal fill of 5 to 10 um

Activ and Metal1 come from the rows, because fill shapes on Metal1 can't see the cells'
inner metal. Decap cells go in before detailed routing, one in four taken out again so that
the repair after routing finds gaps, and after the repair every gap that no routed Metal1
shape or Metal1 via pad comes within 0.5 um of gets a decap cell again. Fill cells close
the rest.

Most room for metal fill lies in slots 1 to 2 um wide between wires, so the fill shapes
are rectangles with the long side along the layer, 1 to 5 um long and 1 um wide or more in
steps of 0.1 um, tried from the largest area down. The fill keeps away from the wires of
paths near their setup limit, because fill beside a wire adds load that the estimate with
switching neighbours reads as delay. The lane spares the paths within 0.4 ns of setup by
1.0 um on their own layer and 0.3 um on the layers next to it, the top those within 0.6 ns
by 1.5 um on all three. Fill on the layers next to a critical wire costs it the most time,
and the lane's Metal3 needs the room beside its other wires: squares alone and the earlier
sparing left it at 34.7%. ``make density`` runs the kit's deck on both layouts and judges
every layer against the aim, the lane's TopMetal2 aside.

The kit's deck gave these densities (%) in run 14, in run 19 with squares of fill, and in
run 22 with the fill along the slots. Runs 17 and 21 in ``runs/`` have the trials between
them.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Layer
     - Lane, run 14
     - Lane, run 19
     - Lane, run 22
     - Top, run 14
     - Top, run 19
     - Top, run 22
   * - Activ
     - 37.14
     - 37.93
     - 37.93
     - 36.54
     - 37.72
     - 37.72
   * - GatPoly
     - 21.97
     - 22.51
     - 22.51
     - 23.13
     - 23.92
     - 23.95
   * - Metal1
     - 37.55
     - 39.01
     - 39.01
     - 36.85
     - 39.04
     - 39.05
   * - Metal2
     - 33.41
     - 36.47
     - 40.04
     - 38.56
     - 40.91
     - 44.31
   * - Metal3
     - 32.26
     - 34.72
     - 37.83
     - 36.02
     - 38.00
     - 41.19
   * - Metal4
     - 36.31
     - 40.99
     - 44.56
     - 40.86
     - 44.49
     - 47.93
   * - Metal5
     - 40.27
     - 43.44
     - 50.73
     - 42.25
     - 44.76
     - 51.25
   * - TopMetal1
     - 44.17
     - 47.79
     - 48.77
     - 42.78
     - 45.67
     - 46.45
   * - TopMetal2
     - owned by the top
     - owned by the top
     - owned by the top
     - 39.75
     - 39.75
     - 39.75

Scan chains
~~~~~~~~~~~

Every flop is swapped for its scan twin after the floorplan, with its scan data pin on
its own output. After global placement the flops are grouped by the clock root that
reaches them, and the chains are divided among the roots by flop count. Each root's flops
are then ordered by clock branch (the nearest clock gate, or the root), largest branch
first, each branch along its own serpentine through the layout, and cut into chains. A
chain therefore crosses between branches only a few times, because in shift mode every
branch reaches its flops at its own time and a link between branches needs hold cells.
No chain crosses clocks, so none needs a lockup latch. The divided clocks of the top share clk_srch's root, since
their gates are held open in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Chains
     - Clock roots
   * - lane
     - 0 to 3
     - clk_srch (three chains) and clk_fill (one chain), by flop count
   * - top
     - 16 to 19
     - the clk_srch root mux, which also feeds the clk_fill and clk_seq gates (three
       chains), and the pclk root mux (one chain)

The placement stage writes each chain's root, length and ends to
``build/LEVEL/6_scan_chains.rpt``. The chains are of unequal length, and shift time follows
the longest one. In the final trial of release 1.3, spare flops included, the lane's
clk_srch chains held 1,976, 1,976 and 1,975 flops against 519 on its clk_fill chain, and
the top's chains 1,358, 1,358, 1,357 and 93. No chain of the top ends on the first stage of a synchronizer.

Lane port budgets
-----------------

The lane is signed off on its own, so every lane port carries a budget that splits the
period between the top and the lane. Every lane port is registered on both sides of the
boundary, so each budget covers one wire with its buffers on each side and nothing else.
Budgets count from the mean clock arrival at the lane's own registers. The top balances
its registers to the lanes' clock-pin latency, so the same instant is the reference on
both sides of the boundary.

An input budget [min, max] means that the lane accepts data that changes as early as min
and settles as late as max. An output budget [min, max] means that the lane keeps its old
value until -min after the clock edge, so a negative min asks for a hold time, and has the
new value out by the period less the setup uncertainty less max. A larger max and a
smaller min are therefore harder for the lane and easier for the top. The lane's sign-off
configuration (``signoff/tse_lane.toml``) states the budgets, and the lane's constraints
apply them.

Delay figures
~~~~~~~~~~~~~

The figures below come from the kit's Liberty at the slow corner (1.08 V, 125 C), with
the wire values of the kit's flow platform (2.1 ohm and 0.17 fF per um).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Delay (ns)
   * - Scan flop clock to output, driving 0.5 mm of wire
     - 0.69
   * - Scan flop setup
     - 0.33
   * - Scan flop recovery
     - 0.21
   * - Buffered wire, one sg13g2_buf_8 every 0.5 mm
     - 0.48 per mm
   * - Port buffer
     - 0.20
   * - Scan flop clock to output at the fast corner
     - 0.25

Every sum below is raised by the 5% late derate. Each side also carries 0.3 ns for its own
port register, because sign-off lets a port register sit that far from the mean clock
arrival.

Wire lengths follow from the floorplan: four lanes of about 1.03 x 1.45 mm in a row, a top
strip about 0.24 mm tall above them, the merge and the configuration registers at the
centre of the strip, the fill credit counters at its west end and the test pins on the
north edge. The longest crossings are the lane word of lane 3 to the merge (2.25 mm), the
configuration bus to lane 0 (1.9 mm), the lane reset from the clock root (1.8 mm) and the
fill credit of lane 3 to the west end (3.3 mm). The fill bus hops from one lane to the
next across a channel of at most 30 um.

Setup budgets
~~~~~~~~~~~~~

For a port that crosses the strip, the top needs the wire from its register to the pin,
or from the pin to its register. The lane keeps the period less the setup uncertainty less
the budget, and needs a port buffer, a short wire to the port register and that register's
own delay. The top's side is longer and runs through the crowded strip, so it gets the
larger share.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 12 14 12

   * - Ports
     - Clock
     - Top needs (ns)
     - Budget (ns)
     - Lane keeps (ns)
     - Lane needs (ns)
   * - ``cfg_*``, ``match_pop``
     - clk_srch
     - 2.19
     - 5.0
     - 3.08
     - 1.01
   * - ``match_*`` out, ``stat_*``
     - clk_srch
     - 1.78
     - 5.0
     - 3.08
     - 1.39
   * - ``rst_n``
     - clk_srch
     - 1.93
     - 4.167
     - 3.92
     - 2.59
   * - ``fill_credit``
     - clk_fill
     - 2.31
     - 8.333
     - 7.83
     - 1.39
   * - ``scan_in``, ``scan_out``
     - clk_srch
     - 5.20
     - 6.0
     - 2.08
     - 1.39

The lane reset fans out to every register of the lane, so its share holds a buffer tree of
five levels (fan-out 8) across the lane and the recovery time. The scan ports reach the
top's own scan pins, whose budget in mode func is half the clk_srch period (4.167 ns), so
the lane must take them 1.03 ns later than that.

The fill bus needs a different rule, because one lane's output feeds the next lane's input
with no top logic between. The output of lane k is out by T - u - max_out and lane k+1
takes it until max_in, so the hop closes when::

   max_out + max_in >= T - u + wire + skew

with T the clk_fill period and u its setup uncertainty. With 10.0 ns on each side, the sum
of 20.0 ns is 3.7 ns over the 16.3 ns that the hop needs, and each lane keeps 6.17 ns for a
path that needs about 1.4 ns. Lane 0 takes its beats from the top's fill port registers,
0.3 mm away, which need 1.18 ns of the 10.0.

Hold budgets
~~~~~~~~~~~~

Across the strip the wires are long enough (at least 0.5 mm, with the fast-corner clock to
output of 0.25 ns) that a hold budget of 0 costs neither side anything.

The fill hop is the one place where hold binds, because the channel adds almost no delay.
The launch of lane k and the capture in lane k+1 sit on different branches of the clock
tree, so the hop closes when::

   min_in + min_out <= h - (pin skew + variation)

with h the hold uncertainty of 0.05 ns. The top must keep the clk_fill arrival at the four
lanes' clock pins within 0.1 ns of each other at every corner. The variation is the 5%
early and late derate over the insertion that the two lanes do not share, about 1.8 ns
on each side at the fast corner, which is 0.18 ns. The sum of the two hold budgets must
therefore be at most -0.23 ns. A budget of -0.15 ns on each side gives -0.30 ns and leaves
0.07 ns of margin. The lane meets it with delay cells on the fill ports wherever its port
registers sit early on its own tree.

Scan shift
~~~~~~~~~~

In mode scan_shift both clock ports carry scan_clk (40 ns) and every budget is a share of
that period. The north edge keeps 40% (16 ns), as at the top. The fill hop needs
max_out + max_in >= 38.8 ns, so each fill edge gets 24 ns. The scan ports must take the
top's 16 ns plus the top wire, so they get 20 ns. The hold budgets do not depend on the
period and stay as in mode func.

Drivers and loads
~~~~~~~~~~~~~~~~~

Every lane input is driven by sg13g2_buf_4, the top's standard for its own ports. Outputs
on the north edge drive the wire to the first buffer in the strip, at most 0.25 mm away,
which is 50 fF with that buffer's input. The fill outputs drive only the channel and the
next lane's port buffer, so they take the top's 15 fF.

Summary
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 20 10

   * - Ports
     - Mode
     - Input [min, max] (ns)
     - Output [min, max] (ns)
     - Load (fF)
   * - ``fill_in_*``
     - func
     - [-0.15, 10.0]
     -
     -
   * - ``fill_out_*``
     - func
     -
     - [-0.15, 10.0]
     - 15
   * - ``fill_credit``
     - func
     -
     - [0, 8.333]
     - 50
   * - ``cfg_*``, ``match_*``, ``stat_*``
     - func
     - [0, 5.0]
     - [0, 5.0]
     - 50
   * - ``scan_in``, ``scan_out``
     - func
     - [0, 6.0]
     - [0, 6.0]
     - 50
   * - Others (``rst_n``)
     - func
     - [0, 50%]
     - [0, 50%]
     - 50
   * - ``fill_in_*``, ``fill_out_*``
     - scan_shift
     - [-0.15, 24.0]
     - [-0.15, 24.0]
     - 15
   * - ``scan_in``, ``scan_out``
     - scan_shift
     - [0, 20.0]
     - [0, 20.0]
     - 50
   * - Others
     - scan_shift
     - [0, 40%]
     - [0, 40%]
     - 50

Note that sign-off at the top times the lanes by their Liberty views, so it checks the
actual split rather than these budgets. The budgets only make sure that a lane that
passes alone leaves the top enough room. Hold across the fill hop depends on both lanes'
trees, so you must also check it on the flat design at every corner.

Release 1.2 ECO
---------------

Release 1.2 (commit ``12bbbe4``) brought the interrupt in as a functional ECO on release
1.1's routed top, and kept release 1.1's lane, RTL, testbench, constraints and layout
scripts as they were. Its RTL and test changes were applied to a copy of the sources, and
a script on the routed top placed the 19 flops, 54 gates and the pin's output buffer,
clocked the clk_srch flops from two new leaf buffers on parent clock nets with room,
joined the flops to chains 17 and 19, routed the touched nets again and repaired them in
both modes at both corners while every other cell was held. Its own sign-off froze release
1.1's top and judged goals on the size of the change (120 cells added, none removed or
resized, 222 nets rerouted). This section at that commit holds the ECO's placement, clock,
scan and repair steps, and runs 25 to 27 record its trial and sign-off.

From release 1.3 on, the interrupt is part of the RTL, the testbench and the constraints
("Interrupt" above), and both levels are built from them.

Release 1.3
-----------

Release 1.3 is a new base for both levels. It keeps release 1.2's function exactly, with
the interrupt in the RTL, recovers the area that layout adds at its causes, derives the
lane outline again at 56% and the top's from it, and spreads spare cells over both levels
for later metal-only changes. Clocks, modes, ports, the number of chains, clock tree
targets, power grid and fill are release 1.2's. The flow gains a stage for tie cells and
spare cells, chain order by clock branch, the alignment of the lanes' clocks at the top,
delay cells as port buffers and antenna cells only on the long nets into the lanes. ``make
signoff`` builds and signs off ``tse_lane`` and ``mancos_tse`` and runs the project's
checks on both.

Function
~~~~~~~~

The locked files hold release 1.2's testbench and cases, and the RTL must pass them
unchanged. The RTL itself may change where area recovery needs it. Such a change keeps
PREDICATES at 6, every register's reset value, every port's cycle behaviour and every ratio
assertion, and has a reason from a report. The testbench's RTL runs read signals inside
the design, so a change must also keep the name, width and cycle behaviour of these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Instance
     - Signals
   * - ``u_cfg_bus``
     - ``rst_n``, ``done``, ``lane_error_q``, ``ack``, ``req_write``, ``req_addr``,
       ``req_wdata``, ``irq_status``, ``irq_enable``, ``irq_level``
   * - ``u_lane0`` to ``u_lane3``
     - ``u_decoder.position``, ``u_decoder.scan_valid_b`` and the lane ports that the
       testbench samples

RTL clock gates
~~~~~~~~~~~~~~~

In release 1.1 every register that shares an enable held its value through a select on each
bit (run 28, "Enabled registers"). In release 1.3 each group of 8 bits or more in the
decoder, reader, merge and sequence unit sits behind a ``tse_clock_gate`` with ``scan_en``
as its test enable, as the FIFOs have:

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Unit
     - Registers behind a clock gate
     - Bits
   * - ``u_decoder``
     - window slots with their table rows
     - 4 x 240
   * - ``u_decoder``
     - scan spans and offsets
     - 268
   * - ``u_decoder``
     - record key and timestamp fields
     - 240
   * - ``u_reader``
     - skid registers
     - 2 x 128
   * - ``u_merge``
     - output slot
     - 118
   * - ``u_seq``
     - capture register
     - 118
   * - ``u_seq``
     - rule timestamps
     - 4 x 48
   * - ``u_seq``
     - result word
     - 128

The decoder's ``position`` and ``last_ts`` keep their enables, because a gate lengthened
their own loops at synthesis. Groups of fewer than 8 bits and the predicates' registers
keep their selects. Synthesis gives:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Synthesis figure
     - Without the gates
     - With the gates
   * - Lane cells
     - 28,596
     - 24,918
   * - Lane standard-cell area (um2)
     - 516,903
     - 485,442
   * - Lane worst slack estimate (ns)
     - -0.850
     - -0.609
   * - Top's own standard-cell area (um2)
     - 274,086
     - 263,351

On the new RTL the locked testbench passes 12 of 12 runs, the bench sign-off passes at both
levels, and the mutant proofs pass 4 of 4. The mutant check leaves the same mutants alive
under new numbers: lane 28, 92, 97 and 104 are now 29, 92, 95 and 101, and top 0, 26 and
99 are now 0, 26 and 101 (run 30).

Area at its causes
~~~~~~~~~~~~~~~~~~

Each row of "Cells that layout adds" was given a cause from release 1.1's databases
before any layout run (run 28), and a fix that was then tried in placed and routed trials
of both levels (run 29). ``scripts/cell_counts.py layout`` counts every column below. The
areas are LEF cell areas in um2. Kept cells count at their placed size, with their scan
twins, so the rows do not add up to the placed total.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Cells / um2
     - Lane, release 1.1
     - Lane, release 1.3 trial
     - Top, release 1.1
     - Top, release 1.3 trial
   * - Synthesized netlist
     - 28,592 / 517,144
     - 24,914 / 485,628
     - 11,414 / 272,775
     - 10,396 / 263,251
   * - Synthesis cells removed
     - -2,888 / -23,903
     - -2,152 / -17,340
     - -749 / -6,813
     - -563 / -5,104
   * - Fanout, load and slew buffers
     - 5,166 / 38,834
     - 4,464 / 33,038
     - 2,369 / 18,325
     - 2,102 / 16,696
   * - Scan-enable tree
     - 1,113 / 7,530
     - 1,126 / 7,684
     - 727 / 4,868
     - 780 / 5,169
   * - Buffers behind tie cells
     - 781 / 5,236
     - 0 / 0
     - 606 / 4,425
     - 0 / 0
   * - Hold repair, delay cells
     - 1,011 / 15,967
     - 1,212 / 19,102
     - 1,354 / 21,655
     - 1,139 / 18,022
   * - Hold repair, buffers
     - 1,773 / 12,998
     - 1,671 / 12,236
     - 2,359 / 17,277
     - 1,229 / 9,130
   * - Clock buffers
     - 1,184 / 22,116
     - 1,091 / 22,722
     - 732 / 14,882
     - 759 / 14,593
   * - Port buffers
     - 643 / 4,670
     - 522 / 3,825
     - 181 / 1,343
     - 165 / 1,265
   * - Tie cells
     - 828 / 6,009
     - 713 / 5,175
     - 0 / 0
     - 460 / 3,339
   * - Antenna cells
     - 666 / 3,625
     - 677 / 3,685
     - 1,220 / 6,641
     - 384 / 2,090
   * - Gates rebuilt by timing repair
     - 288 / 2,814
     - 203 / 1,898
     - 46 / 406
     - 0 / 0
   * - Spare cells
     - 0 / 0
     - 288 / 3,767
     - 0 / 0
     - 288 / 3,767
   * - Placed cells
     - 39,157 / 707,306
     - 34,729 / 675,790
     - 20,259 / 416,040
     - 17,139 / 393,253

Release 1.1's column is run 28's count of release 1.1's routed levels (release 1.2's top,
with the ECO, signed off at 418,263 um2). The release 1.3 columns are the final trials of
run 29: the lane of trial 8 (commit ``d327c20``) and the top of trial 12 (commit
``898455a``), which changed only the top. The delay cells that serve as port buffers count
as hold delay cells.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Row
     - Cause in release 1.1
     - Fix in release 1.3
   * - Synthesized netlist
     - a select on every bit of the enabled registers (38,349 um2 in the lane, 10,888 um2
       at the top)
     - clock gates ("RTL clock gates")
   * - Buffers behind tie cells, tie cells
     - one tie-high cell drove every RESET_B of a flop without a reset through a buffer
       tree, and the lane had one tie cell for each tied SRAM pin
     - every tie cell drives at most 8 pins within 100 um, stands beside them and is kept
       from repair. The spare groups bring tie cells of their own.
   * - Hold repair
     - the classes in "Hold repair by class"
     - chain order, the lanes' clock alignment and delay cells as port buffers
   * - Fanout, load and slew buffers
     - enable and select nets of 65 loads or more, and the lane's ``rst_n``
     - the clock gates remove the hold selects and their trees. The decoder's span select
       trees stay ("Fanout buffers").
   * - Antenna cells
     - at the top, one beside every lane pin and every top input that a lane drives
     - antenna cells only at the lane inputs on nets of more than 100 um, and the router's
       antenna repair for the rest ("Antenna cells")
   * - Port buffers
     - one for each port
     - the lane's match outputs take delay cells, which count as hold repair
   * - Scan-enable tree, clock buffers, rebuilt gates
     - not analysed
     - none, not a target of this release

No margin is given away to recover area. The locked limits, the port budgets, the
uncertainties and the keep-outs stay as they are, and so do both hold margins as built
("Repair margins"). The targets, from release 1.2's sign-off (run 27) and with the spare
cells included, stand as goals in the project's own sign-off configurations:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Goal
     - Release 1.2
     - Goal
     - Final trial
   * - Lane ``cell_area_um2``
     - 707,306
     - 690,000
     - 675,790
   * - Top ``cell_area_um2``
     - 418,263
     - 395,000
     - 393,253
   * - Top ``power_mw`` on the workload
     - 163.3
     - 163.3
     - from the sign-off
   * - Lane ``die_area_um2``
     - 1,876,177
     - 1,824,608
     - 1,824,608
   * - Top ``die_area_um2``
     - 9,395,366
     - 9,145,977
     - 9,145,977

No buffer may stand behind a tie cell at either level. The sign-off has no such figure, so
the project's cell count (``make sizes``, part of ``make signoff``) judges it and fails on
any such buffer. Run 30 records the release's own figures.

Hold repair by class
~~~~~~~~~~~~~~~~~~~~

Run 28 sorted release 1.1's hold cells by the pins beyond them. Each class was treated at
its cause:

.. list-table::
   :header-rows: 1
   :widths: 20 14 33 33

   * - Class
     - Release 1.1, lane / top
     - Cause
     - Treatment
   * - Scan shift chain links
     - 76 / 1,588
     - links between flops behind different clock gates (776 of the top's 782 links with
       hold cells)
     - chains ordered by clock branch ("Scan chains"). A trial top had 27 hold cells on
       chain links.
   * - Port inputs
     - 47 / 561
     - at the top, the fill data inputs' hold budget of 0 ns from the fill clock's mean
       arrival
     - delay cells as port buffers
   * - Fill boundary
     - 1,742 / 0
     - the lane's hold budgets of -0.15 ns on each side of the fill hop, and the margins
     - none. These delay cells are what the budgets ask for.
   * - Short functional paths
     - 919 / 1,564
     - at the top, the lanes' outputs into the merge's input registers, because on the
       global routes the lanes' registers led the top's by 0.40 ns at the slow corner
       (1,267 hold cells in the first trial). Elsewhere, short paths into registers and
       SRAM inputs.
     - the lanes' clock pins aligned after global routing, and delay cells as the buffers
       of the lane's match outputs

Scan links. Stitching used to follow one serpentine over every flop of a clock root. In
shift mode every clock gate is open, but each gate's branch reaches its flops at its own
time, so a link between branches needs hold cells. The chains now keep each branch's flops
together.

Lane clock alignment. The top's tree is balanced on estimated wires. On the global routes
its long branches reach its registers later than its short ones reach the lanes' clock
pins, and the merge's input registers paid for that in hold cells. After global
routing the top now compares, for clk_srch and clk_fill, the mean arrival at the lanes'
registers (pin arrival plus the insertion of the lane's slow timing view) with its own mean
arrival at the slow corner. While the lanes lead by more than 0.05 ns
(``block_align_tolerance``), every lane pin of that clock gets the cell of
``block_align_cells`` that brings them closest, chosen by trial. In the trial that brought
this in, the lanes led by 0.118 ns at clk_srch and one ``sg13g2_buf_2`` per lane pin took the
lead to 0.000 ns, and the merge's hold cells at global routing fell from 1,012 to 405. In
the final trials the lanes' clk_srch registers trailed by 0.025 ns (trial 8) and led by
0.030 ns (trial 9), inside the tolerance, so no cell was added.

Delay cells as port buffers. The clock tree stage makes the port buffer of each port that
``port_delay_cells`` names a ``sg13g2_dlygate4sd3_1``, which then does the work of the hold
cells that repair would add behind it. The lane names its ``match_*`` outputs, because the
top's repair after routing takes every neighbour of a lane pin as switching and padded every
match bit in all four lanes (697 hold cells in a trial). The top names its ``fill_data*``
inputs, which took a buffer and 1.7 hold cells a bit. With both, a trial top fell from
399,453 to 391,524 um2.

Lane fill boundary. The hop from one lane's fill outputs to the next lane's inputs closes
only with a hold budget of -0.15 ns on each side ("Hold budgets"), and the lane meets it with
delay cells wherever its fill port registers sit early on its own tree. These cells stay,
and their count follows the budgets and the margins.

Fanout buffers
~~~~~~~~~~~~~~

The decoder's two span selects each drive 128 bits from the alignment loop. At the fanout
limit of 8 a select needs 16 drivers, a tree of 18 buffers of about 130 um2 in all. Copies
of the select register would take 15 more scan flops (about 950 um2) and their tie cells,
and they would load the one-cycle loop. The buffer tree is the smallest answer, so it
stays. The second look-up's select is combinational. The row falls only where the clock
gates took away the hold selects, whose enable nets drove the largest trees after
``rst_n``: the lane's fanout buffers fell from 38,834 to 33,038 um2.

Antenna cells
~~~~~~~~~~~~~

The lane's abstract gives every pin its gate and diffusion areas and the antenna ratios
that the lane's own wires reach, so the top's antenna check and the router's antenna repair
after global routing see the nets across the lanes' edges. The abstract gives each lane
input only a small gate area, though, and with no antenna cell ahead of routing the
sign-off's antenna check found 7 nets over the ratio at lane inputs (up to 354.8 against
200), all of them configuration and scan nets across the strip, where the router's own
check had seen none. Each lane input whose net spans more than 100 um (half the perimeter
of its pins' box, ``antenna_pin_span``) therefore gets an antenna cell beside the pin before
routing, 400 in the final trial against release 1.1's 1,220. The lane outputs get none,
because the abstract gives their drivers' diffusion, and the router's repair takes the rest.

The lane keeps its antenna cells beside the ``fill_out`` ports, because the wire across the
channel to the next lane's ``fill_in`` pins gets no cell at the top, where the lane row is
kept free of cells.

Repair margins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Repair
     - Hold margin
     - Setting
   * - After the clock tree, and on the global routes
     - 0.10 ns
     - ``hold_margin`` in ``flow/settings/kit.tcl``
   * - After routing, with switching neighbours counted
     - 0.08 ns
     - ``coupled_hold_margin`` in ``flow/settings/tse_lane.tcl`` and
       ``flow/settings/mancos_tse.tcl``

The repair after routing times coupled wires by the router's full model, so its hold slacks
already hold what switching neighbours take, and 0.08 ns there serves where the flow keeps
0.10 ns without them. Keep both as they are, because a margin of 0.10 ns after routing
would count the neighbours twice and add hold cells against the area goals.

The repair after routing aims over the setup target by ``coupled_setup_margin``, because
the steps after its rounds (the last repair of slew and load, and the metal fill) take
setup back: 0.13 ns from the lane in run 27, and up to 0.35 ns in the trials of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Setup aim
     - Rounds
     - Effort
   * - Lane
     - 0.30 ns
     - up to 8
     - high, a round for any gain
   * - Top
     - 0.15 ns
     - up to 3
     - high, a round for any gain

The repair may also size a scan flop up to ``sg13g2_sdfrbpq_2``. A lane trial missed setup
by 6 ps behind a gated ``sg13g2_sdfrbpq_1`` that took 1.01 ns to drive its load.

Outline
~~~~~~~

The lane's core is the four SRAMs plus the routed cell area of a trial at 56%, at 1:1.4, in
whole sites and rows, and the top follows at 2.5:1 from four lanes, three channels of 24 um
and the fill column. "Lane outline" and "Top outline" give the derivation: a lane die of
1,143.84 x 1,595.16 um and a top die of 4,781.76 x 1,912.68 um. The SRAM column leaves about
685 um above its halo, where the fill pins start 18 um up, and the strip east of it is 345
um wide against the decoder's 240 um. Release 1.1's outline stays as the ceiling in the
locked die area goals ("Outline of release 1.3").

Spare cells
~~~~~~~~~~~

Each level holds twelve groups of spare cells for later metal-only changes. A group holds:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cell
     - Count
   * - Scan flop (``sg13g2_sdfrbpq_1``)
     - 2
   * - nand2, nor2
     - 4 each
   * - Inverter, buffer, mux2
     - 2 each
   * - a21oi, xor2
     - 1 each
   * - Tie-low cells
     - 5
   * - Tie-high cell
     - 1

That is 24 cells a group, and 288 cells and 3,767 um2 a level. The 16 gates and 2 flops
have 35 tied pins. With one tie-low and one tie-high cell a group, one of them would drive 18
pins or more, and either the repair would buffer its net or the fanout check would fail, so
each tie cell of a group drives at most 8 pins.

The spare stage runs after global placement. It first rebuilds every tie net of the level
so that one tie cell drives at most 8 pins within 100 um of each other, beside them, and
marks the net do-not-touch. It then weighs a grid of 20 um over the standard-cell area,
at least 30 um clear of the macros and the region edges, by the cell area at each point,
and divides it among the groups. At the top two groups are anchored within 200 um of the
centre of a unit's registers: ``g00`` on pclk beside the APB registers, and ``g01`` on
clk_srch beside the configuration registers (4 um and 11 um from those centres in the final
trial).

The gates are dont_touch, with inputs tied low and outputs open. The flops are left free,
because the tree builder stops on a dont_touch flop. Each takes D low, RESET_B high and the
clock net of the nearest registers that its clock reaches without a gate (pclk for the
group beside the APB registers), and joins the nearest chain of its clock, so scan reaches
every spare flop and the tree is built with them. Spare cells count in utilization, cell
area and power. The finish stage lists every spare cell with its place and pins in
``build/LEVEL/final_spares.rpt``.

The router's repair of tie nets reports that about 140 of the lane's tie outputs on SRAM
pins hold more pins or wire than it would like, and leaves them as they are. That is intended,
because those nets are do-not-touch.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

``scripts/power_groups.py`` (``make power-groups``, part of ``make signoff``) divides a
level's power on the workload, from its sign-off run with the routed layout, by group and
by unit. Gates without a unit's name are traced to the unit that they feed, and the totals
must meet the run's own within 1%. Release 1.2's figures come from run 27 and release 1.3's
from run 30; the top counts each lane at its own run's power.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Group (mW)
     - Lane, 1.2
     - Lane, 1.3
     - Top, 1.2
     - Top, 1.3
   * - SRAMs, or lanes at the top
     - 5.915
     - 5.915
     - 150.597
     - 125.942
   * - Clock network
     - 7.109
     - 5.466
     - 3.675
     - 3.734
   * - Registers
     - 17.747
     - 13.782
     - 8.299
     - 7.919
   * - Logic
     - 6.852
     - 6.297
     - 0.679
     - 0.625
   * - Fill and decap cells
     - 0.026
     - 0.026
     - 0.075
     - 0.075
   * - Total
     - 37.649
     - 31.485
     - 163.325
     - 138.296

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Lane unit (mW)
     - Release 1.2
     - Release 1.3
   * - ``u_decoder``
     - 8.950
     - 5.716
   * - ``u_bank``, SRAMs included
     - 5.937
     - 5.934
   * - ``u_fill_writer``
     - 5.272
     - 5.398
   * - ``u_reader``
     - 2.938
     - 1.934
   * - ``u_match_fifo``
     - 1.864
     - 1.845
   * - ``g_predicate``
     - 0.056
     - 0.054
   * - Lane's own logic, and gates reaching several units
     - 0.442
     - 0.431
   * - Clock tree
     - 7.073
     - 5.403
   * - Repair and hold cells
     - 5.092
     - 4.618
   * - Ties, antenna and spare cells
     - 0.000
     - 0.126
   * - Fill and decap cells
     - 0.026
     - 0.026

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Top unit (mW)
     - Release 1.2
     - Release 1.3
   * - Four lanes
     - 150.597
     - 125.942
   * - ``u_merge``
     - 3.189
     - 3.194
   * - ``u_fill_port``
     - 2.543
     - 2.535
   * - ``u_cfg_bus``
     - 1.509
     - 1.510
   * - ``u_seq``
     - 0.628
     - 0.127
   * - ``u_result_fifo``
     - 0.214
     - 0.216
   * - ``u_apb_regs``
     - 0.192
     - 0.191
   * - ``u_clkrst``
     - 0.112
     - 0.117
   * - Gates reaching several units
     - 0.001
     - 0.001
   * - Clock tree
     - 3.643
     - 3.694
   * - Repair and hold cells
     - 0.622
     - 0.576
   * - Ties, antenna and spare cells
     - 0.000
     - 0.119
   * - Fill and decap cells
     - 0.075
     - 0.075

Registers draw 44% of release 1.3's lane power and the clock network 17%. The clock gates
took the lane from 37.649 to 31.485 mW, most of it in the decoder (8.950 to 5.716 mW) and the
reader (2.938 to 1.934 mW), and the sequence unit from 0.628 to 0.127 mW.

Release 1.4, later, is a metal-only change on this base that uses the spares, with its own
sign-off configuration and a ``[frozen]`` table that keeps the base layers.
