Run 18: the surviving mutants
=============================

The mutant check of the sign-off passes at both levels, but seven mutants have outlived
every run of the testbench since run 9: top 0, 25 and control 99, and lane 28 and controls
92, 97 and 104. Runs 4 and 9 argued that none of them changes an output. This run reads
each mutant's change from the sign-off's report, asks whether any input that the
specification allows can show it at a port, and checks the argument with the equivalence
checker where none can.

The scores of the mutant check, on the RTL and bench of commit ``3a72bc7``::

   signoff run signoff/mancos_tse.toml --only design,bench,mutants -j 4 --out build/so_mancos_tse_0
   signoff run signoff/tse_lane.toml --only design,bench,mutants -j 4 --out build/so_tse_lane_0

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - Top
     - 28 of 30 caught, 1 set aside
     - 19 of 20 caught, 1 proved equivalent by the sign-off
   * - Lane
     - 29 of 30 caught, 2 proved equivalent by the sign-off
     - 17 of 20 caught

What each mutant changes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Place
     - Change
   * - top 0
     - ``tse_match_fifo.v:134``, ``u_lane0.u_match_fifo.match_valid``
     - The register loads 1 at a window start and otherwise holds. The mutant reads 1 in
       place of the held value, so lane 0's ``match_valid`` rises at the first edge after
       reset, not at the first window start.
   * - top 25
     - ``tse_fill_writer.v:220``, ``u_lane0.u_fill_writer.wr_en``
     - The SRAM write is no longer blocked in the cycle of lane 0's window start.
   * - top 99
     - ``tse_decoder.v:242``, ``u_lane2.u_decoder.high_2``
     - When both records of a cycle cross a 128-byte boundary of the position, its upper
       part advances by one instead of two.
   * - lane 28
     - ``tse_predicate.v:50``, ``g_predicate[5].u_predicate.mask``
     - The MASK words are written at every edge that the predicate's clock gate passes,
       not only with ``cfg_write``.
   * - lane 92
     - ``tse_sram_512x64.v:15``, ``u_bank.u_sram0.macro_enable``
     - A_MEN of SRAM 0 is held at 1, also in test mode.
   * - lane 97
     - ``tse_reader.v:101``, ``u_reader.scan_half``
     - Reset no longer clears the half that the reader scans, which keeps its clock
       through the reset. A window start still clears it.
   * - lane 104
     - ``tse_decoder.v:231``, ``u_decoder.segment_error``
     - In the IDLE and DONE states the segment's end and error both follow
       ``start_wrong`` instead of 0. The report names only ``segment_error``, but the
       condition that the mutant changes drives both.

No legal input shows any of them at a port of the top, so no new case was added to the
bench:

* Top 0 reaches the ports only through the merge, which counts a lane word only while
  ``active`` is high. That rises 15 edges after the merge sees START, and lane 0 shows the
  window start two edges after the merge. The lane's own ports do differ, since the lane's
  ``match_valid`` must stay low until the first window start (Mancos-TSE interface, lane
  partition ports). Only a
  bench of the lane alone could see that, and the sign-off runs the lane's mutants through
  the top's bench.
* Top 25 needs a beat in lane 0's buffer at a window start. Beats are taken only while
  ``fill_ready`` is high, which is after START and until the lane's last beat. A window is
  done only once lane 0's last segment is written, START is refused while a window runs,
  and reset empties the buffer. Such a write would also land on an address that the new
  window writes again before the reader reads it.
* Top 99 needs a second record whose successor lies at least 129 bytes past the loop's
  header, eight words or more. The loop takes a second record only once its successor's
  word is in the decoder's window, which holds four.
* For lane 28, the gate passes an edge without ``cfg_write`` only at the first edge after the
  reset is released, and in scan shift. At that edge the word select and data come from the
  lane's boundary registers, which the same reset has just cleared, so no MASK word is
  selected.
* For lane 92, the SRAM does nothing at an edge with A_WEN and A_REN low, and in the bank each
  SRAM's write and read enables are high only where its A_MEN is.
* For lane 97, between a reset and the next START no segment can be written, because the fill
  port holds ``fill_ready`` low, so the reader starts no segment, and the decoder takes no
  word before its window start.
* For lane 104, ``start_known`` of the current segment is clear in IDLE, where reset cleared it
  and no word is taken, and in DONE, which clears it on entry.

Proofs
------

``make mutant-proofs`` (``tools/mutant_proof.tcl``, jobs in ``tests/mutants/``) puts each
mutant into a copy of the RTL with a patch, written to do what the sign-off's mutated
netlist (``mutants/mutated.v`` of each run above) does for that mutant, synthesizes the copy, proves the netlist equal
to its own RTL and then proves it equal to the unmutated RTL from reset. A job names the
unit, the modules left as black boxes (free outputs, the same in both designs, and inputs
compared), and the constraint. Where the unit has them, ``test_mode`` and ``scan_en`` are
held at 0, as in functional mode. Lane 107, a mutant that the bench catches, is the control::

   make mutant-proofs

   PASS  lane_104  equal      tse_decoder
   PASS  lane_28   equal      tse_lane
   PASS  lane_92   equal      tse_sram_bank
   PASS  lane_107  differ     tse_decoder
   4 passed, 0 failed

The checker's own verdict lines are in the tools' log excerpts, under Mutant proofs.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Mutant
     - Unit and constraint
     - Verdict
   * - lane 104
     - ``tse_decoder``, any input
     - equal from reset, held for four clk_srch edges
   * - lane 28
     - ``tse_lane`` with the fill writer, SRAM bank, reader, decoder and match FIFO as
       boxes, and the reset never released at a clock edge
     - equal from reset
   * - lane 92
     - ``tse_sram_bank`` with the kit's SRAM model
     - equal register by register from any equal start, since the unit has no reset
   * - lane 107 (control)
     - ``tse_decoder``, any input
     - different at ``format_error``, 18 steps after reset
   * - top 0
     - ``mancos_tse`` with lane 0 apart and its fill writer, SRAM bank, reader, decoder and
       predicates as boxes, the other lanes, APB registers, fill port, sequence unit and
       result FIFO as boxes
     - undecided after 4 minutes, no relation found between the two designs' registers
   * - top 25
     - ``mancos_tse`` with lane 0 apart, its SRAM bank and predicates, the other lanes, APB
       registers, sequence unit and result FIFO as boxes
     - undecided after 7 minutes, as top 0
   * - top 99
     - ``tse_lane`` with the fill writer, SRAM bank, predicates and match FIFO as boxes
     - undecided, the search for a relation ran out of time after 930 s, and after
       2,561 s with a budget of 3,600 s
   * - lane 97
     - ``mancos_tse`` with lane 0 apart, its SRAM bank, predicates and match FIFO, the other
       lanes, APB registers, merge, sequence unit and result FIFO as boxes
     - undecided, the search for a relation ran out of time after 773 s

The first proof of lane 28 found a difference: ``rst_n`` rising at the instant of a clk_srch
edge, where the boundary registers take that edge's address while ``reset_clock`` still
reads the reset, so the mutant writes MASK word 5. In the design the top releases the
lane's reset from a register on clk_srch, and sign-off times its recovery and removal, so
the job holds the release clear of the edges. The decoder alone, with its inputs free, is
not equal for top 99 (a difference at ``format_error`` 34 steps after reset): the argument needs the
reader's word count to agree with the decoder's, so that proof takes the lane.

The four open proofs each rest on a relation over several cycles between units, such as
lane 0's window start against the merge's hold count, or the fill port's ready against
the lane's reset, and the checker finds only relations between the registers of the two
designs. They stay in ``tests/mutants/proofs.json`` as open jobs, which run when named
(``make mutant-proofs MUTANTS=top_0``). A model check of the same units with the open
tools (property-directed reachability on a miter of the two designs) gave no answer either:
none in 25 minutes for top 0 (10 more with pclk held, which drives only boxes there) and
none in 10 minutes for top 99. It is not part of the project.

After
-----

No case was added to the bench, so the sign-off's scores are unchanged at commit
``627f16c``, and the report names the same survivors::

   signoff run signoff/mancos_tse.toml --only design,bench,mutants -j 4 --out build/so_mancos_tse_1
   signoff run signoff/tse_lane.toml --only design,bench,mutants -j 4 --out build/so_tse_lane_1

   mancos_tse  all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   mancos_tse  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   tse_lane    all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   tse_lane    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - After
   * - lane 28, controls 92 and 104
     - argued in runs 4 and 9
     - proved to change no output in functional mode
   * - top 0 and 25, control 99, lane control 97
     - argued in runs 4 and 9
     - argued here, proof undecided

``make ci``, with the mutant proofs among its steps, passed on four cores in 982 s
(``15 passed, 0 failed``), ``signoff-bench`` taking 568 s and ``mutant-proofs`` 172 s.

Not checked: the proofs of lane 28 and 92 cover functional mode only. In scan shift the
predicate gates pass every edge and SRAM 0 is enabled, which the chains and the reset
after scan keep from any functional output, but no proof covers it.
