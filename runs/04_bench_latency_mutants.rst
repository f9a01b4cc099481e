Run 4: testbench, latency and mutants at PREDICATES = 6
=======================================================

Commit ``be8737a`` (bench) with ``1dc7255`` and the rule-register fix of the commit after it.
``signoff run signoff/mancos_tse.toml --only lock,design,bench,mutants``.

Every run of the top-level bench passes in the simulator that sign-off uses, in about
1.3 s of simulation in all after a 20 s build:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated time
   * - ``+test=workload``
     - pass, ``FIGURE scan_bytes_per_kcycle 32000``
     - 65.9 us
   * - ``+test=reset_search``, ``reset_apb``, ``backpressure``, ``straddle``, ``drift``,
       ``ties``, ``phase``, ``config``, ``scan``, ``rules``
     - pass
     - 14 to 77 us each

The throughput figure is exactly the specification's minimum, because the bench's
controller offers a beat every clk_fill cycle and no lane ever held the bus back: the
fill bus itself is the limit. The workload run fails below 32,000.

The latency bench (``tests/latency/run_latency.py``, outside sign-off) measured, from the
edge at which the SRAM samples the address of a record's last word to the sequence unit's
capture, without contention:

.. list-table::
   :header-rows: 1

   * - Read-edge phase
     - Records (clean)
     - Worst edges
   * - 0
     - 7 (5)
     - 11
   * - 1
     - 9 (7)
     - 10
   * - 2
     - 9 (7)
     - 9
   * - 3
     - 8 (6)
     - 12

The limit is 16. Back-to-back matches (contention) reached 14.

Mutants. The first mutant runs ended in error with no mutant on: the rule registers were
written through a variable part-select that the mutant check's tools read as 0 for rules 1
to 3. Written with a loop over the rules, the check passed at the top with 26 of 30 and
17 of 20 caught. Survivors at the top: 0 (lane 0 ``match_valid`` at window start), 1
(lane 3 ``credits_due``), 24 (lane 0 write enable at window start), 30 (lane 3 decoder
``scan_back`` at window start), 93, 98 and 106 (decoder control). The first four change
nothing that the merge reads within the specification's legal stimulus: the merge ignores
lane words until the window is active, and START is refused while a window runs.

Three more tests (window restarts swept over pclk phase right after a search reset, and an
edges case with a segment that opens with a 64-byte delta record and a last segment that
ends in a record from block 126 without an end marker) raised the top's score to 27 of 30
and 19 of 20. The survivors left at the top, 0, 24, 30 and control 98, change no output
under any legal input: the merge ignores lane words until the window is active; a beat is
never buffered at START; the value loaded into ``scan_back`` at window start is never read;
and two block wraps in one cycle would need more than the window's 64 bytes.

The lane's own mutant draw (``signoff/tse_lane.toml``) caught 25 of 30 at first, one short
of the bar. Tests for each survivor (a predicate counting records that differ from others
only in ``len_m1`` bit 3, a written and reported top predicate, a lane ending inside a
64-byte record in an even segment, a held case that stops two lanes with seven matches at a
segment end, and beat bursts around a held ``phase_sync``) raised it to 30 of 30 and 17 of
20. Control survivors 92, 97 and 104 change no output: the SRAM does nothing at an edge
with both enables low, START clears ``scan_half`` before the reader uses it, and outside
the WAIT state the segment's start flag is always clear.
