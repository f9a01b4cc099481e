Run 20: bench assertions for the mutant survivors
=================================================

Four mutants still outlive every run of the testbench, and their equivalence proofs in run 18
stayed undecided: top 0, top 25 and control 99, and lane control 97. Run 18 argues that none
of them changes a port of the top under legal inputs. This run turns the invariant that each
argument rests on into a bench assertion, shows each assertion failing once on a bad input,
and runs the sign-off's mutant check again. The RTL is unchanged. The bench changed in
commit ``f8d6434``.

Invariants
----------

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Survivor
     - Invariant
     - Assertion
   * - top 0
     - A lane's ``match_valid`` is low from reset until the second clk_srch edge after its
       boundary register takes the first window start, and high from then on (Mancos-TSE
       interface, lane partition ports). The mutant raises it at the first edge after reset.
     - ``a_lane_valid_after_start``
   * - top 25
     - A lane keeps beats only between a window start at its ``cfg_`` port and its last beat,
       and has credited back every kept beat when the next start reaches it, so no beat is
       buffered in the cycle where ``win_start`` blocks the SRAM write.
     - ``a_lane_beat_in_window``, ``a_lane_drained_at_start``
   * - top 99
     - When the loop retires two records in one cycle, the position moves by at most three
       words, since the second record's successor must be loaded in the window of four
       (design plan, Alignment loop). Two records of up to 64 bytes each cross two
       128-byte boundaries only with a successor at least 129 bytes past the header.
     - ``a_decoder_pair_in_window``
   * - lane 97
     - A lane keeps no beat between a reset and its first window start, so no segment is
       written and the reader never selects a scan half before a start clears it.
     - ``a_lane_beat_in_window``

The assertions are concurrent ones in ``tb/tse_tb.sv``, one copy for each lane, and each
reports through the bench's own error count. They read signals inside ``dut``, so they stand
under ``TSE_RTL_CHECKS``, which ``make bench`` defines. The sign-off compiles the same bench
on netlists and mutants in which that hierarchy is gone. With the define, Verilator's lint of
the bench against the top's flattened netlist from this run's gatesim check
(``build/so_mancos_tse_gates/gatesim/final/flat.sv``) stops with 51 such errors:

.. code-block:: text

   %Error: tb/tse_tb.sv:1363:41: Can't find definition of 'u_lane3' in dotted scope/variable: 'dut.u_lane3'
   %Error: tb/tse_tb.sv:1363:107: Can't find definition of 'u_lane0' in dotted scope/variable: 'dut.u_lane0'

That netlist names the lanes ``u_u_lane0`` to ``u_u_lane3``, and the mutant builds of both
levels are flattened. Without the define the same lint passes.

Seen to fail
------------

``make assertion-faults`` applies each patch to a scratch copy and runs one short run, which
must fail on the named assertions. The top 0 job takes the mutant's own patch. The others
force a bad input from the bench, because those mutants leave their invariant intact:

.. code-block:: text

   154000 ERROR: a_lane_valid_after_start: lane 0 match_valid is 1 before its first window start since reset
   PASS top_0: +test=rules +seed=10 fails on a_lane_valid_after_start
   10913000 ERROR: a_lane_beat_in_window: lane 0 kept a beat after its last beat, before the next window start
   10930000 ERROR: a_lane_drained_at_start: window start reaches lane 0 with 1 of its beats not credited back
   PASS top_25: +test=rules +seed=10 fails on a_lane_beat_in_window and a_lane_drained_at_start
   14122000 ERROR: a_decoder_pair_in_window: lane 0 took two records from word 3 to word 7
   PASS top_99: +test=straddle +seed=4 fails on a_decoder_pair_in_window
   30048000 ERROR: a_lane_beat_in_window: lane 0 kept a beat after reset before any window start
   PASS lane_97: +test=phase +seed=7 fails on a_lane_beat_in_window
   assertion_faults: 4 passed, 0 failed

The script was also seen to fail on three bad jobs: a patch that breaks no check, a job that
expects the wrong assertion, and a patch that does not apply.

.. code-block:: text

   FAIL wrong_label: no error from a_decoder_pair_in_window, see .../wrong_label/bench.log
   FAIL no_fault: run +test=rules +seed=10 did not fail, no error from a_lane_valid_after_start, see .../no_fault/bench.log
   FAIL stale_patch: build/faults_selftest/stale.patch does not apply
   assertion_faults: 0 passed, 3 failed

The step takes 2 s, so it is part of ``make ci``. The CI steps ``lint``, ``bench``,
``assertions``, ``assertions-test`` and ``assertion-faults`` passed together in 10 s.

On the real design
------------------

``make bench`` passes all twelve runs, and ``make assertions`` lists the four new assertions
with the APB monitor's. Each run prints what the checks saw. Two-record steps reach exactly
three words in ten of the twelve runs, so the asserted bound is the one that the design
meets with no slack. Five of the runs, with counts summed over the four lanes and the
farthest step of any lane:

.. list-table::
   :header-rows: 1

   * - Run
     - Window starts a lane
     - Beats kept
     - Two-record steps
     - Farthest step
   * - workload
     - 1
     - 3,141
     - 9,631
     - 1 word
   * - reset_search
     - 43
     - 1,631
     - 263
     - 3 words
   * - straddle
     - 4
     - 2,903
     - 3,161
     - 3 words
   * - drift
     - 2
     - 1,623
     - 566
     - 3 words
   * - rules
     - 2
     - 213
     - 362
     - 2 words

With each survivor's patch applied to a copy of the RTL, ``make bench`` fails all twelve runs
for top 0 (``a_lane_valid_after_start``, in every lane, since the patch changes the module)
and passes all twelve for top 25, top 99 and lane 97.

The sign-off builds the bench without the lane checks, and its bench and gate-level
simulations still pass, the latter on run 19's netlists copied into this build folder:

.. code-block:: text

   signoff run signoff/mancos_tse.toml --only design,bench,mutants -j 4 --out build/so_mancos_tse_mut
   signoff run signoff/tse_lane.toml --only design,bench,mutants -j 4 --out build/so_tse_lane_mut
   signoff run signoff/tse_lane.toml --only gatesim -j 4 --out build/so_tse_lane_gates
   signoff run signoff/mancos_tse.toml --only gatesim -j 4 --out build/so_mancos_tse_gates

   PASS  bench        17 of 17 items passed, 32 s      (mancos_tse)
   PASS  bench        15 of 15 items passed, 60 s      (tse_lane)
   PASS  gatesim      22 of 22 items passed, 139 s     (tse_lane)
   PASS  gatesim      24 of 24 items passed, 103 s     (mancos_tse)

``make gatesim`` runs its own benches, which do not include ``tse_tb``. Its five steps pass on
run 19's placed netlists.

Scores
------

The sign-off's mutant check cannot see the lane checks, so its scores and survivors are those
of run 18:

.. code-block:: text

   mancos_tse  all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   mancos_tse  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   tse_lane    all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   tse_lane    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Survivor
     - Bench of the RTL (``make bench``)
     - Sign-off's mutant check
   * - top 0
     - caught by ``a_lane_valid_after_start`` in every run
     - survives, because its builds leave the lane checks out and no port of the top shows it
   * - top 25
     - invariant asserted, holds in every run, and the mutant passes
     - survives: it changes the SRAM write only with a beat buffered at a window start,
       which the asserted invariant excludes
   * - top 99
     - invariant asserted, holds in every run, and the mutant passes
     - survives: it changes the position only when both records of a cycle wrap, which the
       asserted bound of three words excludes
   * - lane 97
     - invariant asserted, holds in every run, and the mutant passes
     - survives: the unreset scan half is read only after a segment is written, and the
       asserted invariant puts that after a window start, which clears it

Open
----

All four survivors stay in the sign-off's report, and their proofs stay open in
``tests/mutants/proofs.json``. The lane checks run only in ``make bench`` and ``make
assertion-faults``. They depend on the hierarchy names ``u_lane0`` to ``u_lane3``,
``u_decoder.position`` and ``u_decoder.scan_valid_b``, and a change of those names stops the
bench from compiling. The patches in ``tests/faults`` are still applied by hand. A whole
``make ci`` was not run, since the RTL and the flow are unchanged.
