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
