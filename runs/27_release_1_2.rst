Run 27: release 1.2 sign-off and release run
============================================

Run 27 cloned commit ``12bbbe4`` beside the project's checkout on 22 December 2026, into
an empty build folder, and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. It rebuilt
the lane, release 1.1's top and the ECO's top, signed off all three, and ran the project's
checks on the lane and the ECO's top. It took 3 hours 51 minutes, on a machine shared with a CI run during the lane's sign-off and with the release run during both tops' sign-offs. The release run of the ECO's
top ran on the same build beside the last two sign-offs.

Since run 26 the commit changed the interrupt's test patch, the latency check and CI, and
added the reset path check. The RTL patch, the constraints and every layout script are
run 26's, and the layouts came out the same (equal SHA-256 of ``final.def`` and ``final.v``
at all three levels).

Verdicts
--------

::

   SIGNOFF PASS tse_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mancos_tse: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mancos_tse_irq: 31 passed; not applicable: rebuilt, faults, record

``record`` wrote ``runs/signoff.csv`` again, with the same content as run 26's. Then, on the
same build::

   signoff run signoff/mancos_tse_irq.toml --release -j 8 --out build/signoff/irq.release

::

   SIGNOFF PASS mancos_tse_irq: 32 passed; not applicable: rebuilt, faults

in 70 minutes, beside the ``--record`` sign-offs of both tops.

A first release run, started while the lane's sign-off was still running, failed: power,
IR drop, DRC, LVS and levels read the lane's sign-off report, which that run had not yet
written (``there is no file build/signoff/tse_lane/report.json``). It was started again
once the lane's report was in place. A release run on run 26's build (commit ``d234132``,
with run 26's test patch) passed before this run, in 76 minutes beside a helper's bench
runs: ``SIGNOFF PASS mancos_tse_irq: 32 passed; not applicable: rebuilt, faults``.

The bench's simulator model
---------------------------

The simulator copies a task's body into every call of it. The patched bench called each
interrupt test from two places and held 457 copies of the APB master in its scenario, so
the largest file of its C++ was 50 MB, and the sign-off compiled it in 838 s under load
(84 s for release 1.1's bench). One APB master process now drives the bus for every APB
task, and each interrupt test has one call. The file is 5.25 MB and compiled in 50 s.
Every bench run's log is the same as before, and the bench sign-off's figures are equal:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, ECO's bench sign-off
     - Run 26's test patch
     - This run's
   * - Largest C++ file
     - 50.2 MB
     - 5.25 MB
   * - Mutants caught, all / control
     - 93.3% / 95%
     - 93.3% / 95%
   * - Line / branch coverage
     - 99.89% / 99.51%
     - 99.89% / 99.51%

With the smaller model, ``make latency`` now builds the ECO's own patched bench (in 14
minutes at -O1 under load), where run 26 used release 1.1's bench with the patched RTL.

ECO and slacks
--------------

The ECO stage printed run 26's lines, and the frozen check found only the ECO's listed
changes (0 unlisted changes of placement, pins, pin order, outline and clock tree). Its
figures met the goals set from the trial of run 25: 120 cells added (at most 125), 0
removed, 0 resized and 222 nets rerouted (at most 230).

Worst slacks of the ECO's top from the release run's sign-off (ns, setup / hold), equal to
run 26's and to the ``--record`` run's:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Slow
     - Typical
     - Fast
   * - func
     - +0.637 / +0.388
     - +1.607 / +0.222
     - +2.171 / +0.100
   * - scan_shift
     - +16.742 / +0.388
     - +19.043 / +0.222
     - +20.337 / +0.100

Static IR drop 0.292%, power 163.32 mW on the workload, signal wire 2.0216 m, as in run
26.

Project checks on the ECO's top
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result on the ECO's top
   * - Scan shift, every chain
     - PASS, 20 chains, chain 17 with 1,361 flops and chain 19 with 91
   * - Four-state start
     - PASS, 224 samples, no control output unknown, ``irq`` among them
   * - Flat timing, both modes, slow and fast
     - PASS, setup +0.725 ns (func, slow), hold +0.080 ns (scan_shift, fast)
   * - Clock insertion and skew
     - PASS, clk_srch 3.151 ns at ``u_cfg_bus.irq_level``, skew 0.535 ns, ratio skew
       0.272 ns
   * - Utilization
     - PASS, lane 56.5%, top 22.8%
   * - Supply current density
     - PASS at both levels
   * - Crosstalk estimate
     - PASS, top setup +0.206 ns, hold +0.084 ns; lane setup +0.118 ns, hold +0.023 ns
   * - Views check and its test
     - PASS, 28 of 28 checks at each level, the test's five cases as expected
   * - Density margins
     - PASS at both levels, every layer 2 points or more inside; lowest Activ 37.73%,
       Metal3 41.16%, Metal2 44.31% at the top. The kit's deck fails the lane alone on
       TopMetal2 (TM2.c), which the top owns and which the margin script leaves to the
       top's layout (39.75% there)
   * - Latency, patched RTL with its own bench
     - PASS, 12 clk_srch edges against 16, in 691 s
   * - Reset paths (``make reset-paths``) and the check's test
     - PASS, ``rst_n`` to the first stage 4.561 ns against 19.650 ns, ``presetn`` to ``irq``
       3.471 ns against 20 ns; the test with pclk cut to 3 ns sees both fail

CI
--

A clean clone of ``12bbbe4`` with an empty ``HOME`` passed ``.ci/run``, 19 of 19 steps, in
1303 s, beside the lane's sign-off of this run. The bench sign-offs took 833 s in one
group, and the layout steps with the mutant proofs 1300 s in the other:

::

   signoff-bench        pass     833 s
   mutant-proofs        pass     599 s
   mancos_tse-place     pass     431 s
   ci: total 1303 s
   19 passed, 0 failed

The mutant proofs then moved into a group of their own (``20560ad``). A clean clone of
``393227e``, on an idle machine after this run, passed in 706 s:

::

   signoff-bench        pass     682 s
   mutant-proofs        pass     427 s
   mancos_tse-place     pass     368 s
   ci: total 706 s
   19 passed, 0 failed
