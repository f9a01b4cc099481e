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

* a header position in block 127 (that record belongs to the next segment);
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
     - APB registers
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
at each clk_srch edge at which ``phase_sync`` is high. The clk_seq gate opens for the edge at
which the counter passes from 3 to 0, and the clk_fill gate for the edges at which it passes
from 1 to 2 and from 3 to 0. ``phase_fill`` and ``phase_match`` are registers that are high in
the cycle before those edges.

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

A reset of one domain alone leaves the other running (see the interface's Resets section).
No port accepts a transfer while the logic behind it is in reset: ``fill_ready`` and
``match_valid`` are low during ``rst_n``, ``apb_pready`` is low during ``presetn``, and an APB
access that needs the search domain during ``rst_n`` ends with PSLVERR.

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
     - APB3 slave, request and acknowledge handshake to the search domain
   * - ``tse_cfg_bus``
     - top
     - clk_srch
     - register decode, top registers, broadcast of lane configuration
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

The decoder removes the pointer bytes, computes for every payload byte in its window the
position that follows a record whose header is that byte (the next-position table), and runs
the alignment loop: two chained look-ups in that table per cycle, so it retires up to two
records a cycle. The loop is register to register inside the decoder. Field extraction then
takes up to 15 bytes from each retired header and expands the timestamps. A 4-byte record
stream thus scans 8 bytes a cycle per lane, as fast as fill brings them.

Predicates and the match FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each predicate compares both retired records in one cycle. A record with any hit is written
to the lane's match FIFO (eight entries, two writes a cycle). The lane word at the boundary
carries the FIFO head or, when the FIFO is empty, the watermark: the timestamp of the last
record past the hit decision, with the done flag once the lane's last segment has been
decoded and its FIFO is empty. The watermark therefore never passes a match still in flight.
When the FIFO is full the decoder stops.

Merge
~~~~~

The merge keeps, for each lane, its latest word. A lane is unknown from the pop of its head
until a word with the new ``match_tag`` arrives. A lane disabled in ``LANE_EN`` counts as done
from the start. The merge releases the head (t, i) with the smallest timestamp, ties to the
lower lane, once every other lane j is done, has a head, or has a watermark w with t < w, or
t = w and i < j. Since a lane's records come in timestamp order, no later match can then
precede the released one. It hands the sequence unit at most one match per clk_seq cycle, in
the clk_srch cycle before a clk_seq edge.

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
the lanes must never hold the fill bus back.

Latency counts clk_srch edges from the edge at which an SRAM samples the read address of the
last word that holds bytes the decoder needs for a record, with empty FIFOs and the other
lanes' watermarks already past the match, to the clk_seq edge at which the sequence unit
captures the match. The limit is 16 edges at every clk_seq phase.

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
