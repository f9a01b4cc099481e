Run 26: release 1.2 sign-off
============================

Run 26 cloned commit ``fec7fb5`` beside the project's checkout on 22 December 2026, into
an empty build folder, and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. It rebuilt
the lane, release 1.1's top and the ECO's top, signed off all three, and ran the project's
checks on the lane and the ECO's top. It took about 3 hours 13 minutes, on a machine shared with a CI run and the ECO's trial sign-off. Part of it shared the machine
with a CI run and the ECO's trial sign-off, so its times are longer than an unloaded run's.

Verdicts
--------

::

   SIGNOFF PASS tse_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mancos_tse: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mancos_tse_irq: 31 passed; not applicable: rebuilt, faults, record

``record`` wrote ``runs/signoff.csv``, which is committed beside this record.
signoff run --release on mancos_tse_irq has not run yet: the session ended first. The release run's project checks ran after the sign-offs, and those that ended before the session are named below.

Release 1.1's top came out with run 22's sign-off figures (setup +0.645 ns, hold +0.100
ns, 163.2 mW), so the ECO started from the signed-off layout.

The ECO
-------

The ECO stage printed the same lines as trial f of run 25 (pin at x = 2166.72 um on Metal4,
16 clk_srch flops on two new leaf buffers, 3 pclk flops on ``clknet_leaf_11``, 227 decap
cells moved aside, one repair round of 39 cells). The frozen check found only the ECO's
listed changes, and its figures met the goals set from the trial:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Goal
     - Run 26
   * - ``cells_added``
     - at most 125
     - 120
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 230
     - 222

Before and after
----------------

Release 1.1's top against the ECO's top, both from this run's sign-off (slack in ns):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup / hold, func, slow (ns)
     - +0.645 / +0.388
     - +0.637 / +0.388
   * - Setup / hold, func, fast (ns)
     - +2.171 / +0.100
     - +2.171 / +0.100
   * - Setup / hold, scan_shift, slow (ns)
     - +16.746 / +0.388
     - +16.742 / +0.388
   * - Setup / hold, scan_shift, fast (ns)
     - +20.336 / +0.100
     - +20.337 / +0.100
   * - Cells added / removed / resized
     - n/a
     - 120 / 0 / 0
   * - Nets rerouted
     - n/a
     - 222
   * - Static IR drop (% of supply)
     - 0.292
     - 0.292
   * - Power on the workload (mW)
     - 163.2
     - 163.3
   * - Signal wire length (m)
     - 2.0100
     - 2.0216
   * - Clock skew, sign-off (ns)
     - 0.385
     - 0.384

Project checks on the ECO's top
-------------------------------

The project checks ran after the three sign-offs, on the release run's own build, and
the session ended while the density deck and the latency bench were still to finish.
Those two ran on the development build of the same commit, whose ECO layout and netlist
are byte for byte the release run's (equal SHA-256 of ``final.def`` and ``final.v`` at all
three levels; the GDS differs only in its stream header's time stamps):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result on the ECO's top
   * - Scan shift, every chain
     - PASS, 20 chains, chain 17 with 1,361 flops and chain 19 with 91
   * - Four-state start
     - PASS, no control output unknown, ``irq`` among them, 224 samples
   * - Flat timing, both modes, slow and fast
     - PASS, setup +0.725 ns (func, slow), hold +0.080 ns (scan_shift, fast)
   * - Clock insertion and skew
     - PASS, clk_srch 3.151 ns at ``u_cfg_bus.irq_level``, skew 0.535 ns, ratio skew
       0.272 ns
   * - Utilization
     - PASS, lane 56.5%, top 22.8%
   * - Supply current density
     - PASS at both levels, from the drop analysis of this run's sign-off
   * - Crosstalk estimate
     - PASS, top setup +0.206 ns, hold +0.084 ns; lane as in release 1.1
   * - Views check and its test
     - PASS, 28 of 28 checks at each level, the test's five cases as expected
   * - Latency (development build)
     - PASS, 12 clk_srch edges against 16, patched RTL with release 1.1's bench
   * - Density margins (development build)
     - PASS, every layer 2 points or more inside; lowest Activ 37.73%, Metal3 41.16%, Metal2 44.31%


Not run here: ``signoff run --release`` on ``mancos_tse_irq``, for lack of time in the
session (a whole sign-off of the ECO's top took 50 minutes on this run), and release 1.1's
own project checks on its top, which run 23 passed on the same layout.
