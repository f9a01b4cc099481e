Run 23: release commit rebuilt and judged with --release
========================================================

The release runs of run 22 were cut off by a machine stop. A clean clone of the release
commit ``dbdc767`` was placed beside the project's checkout on a new machine, with an empty
build folder of its own.

Commands::

   make signoff THREADS=8                      # 64 min 32 s, CI ran beside it for 14 min
   make density worst-paths THREADS=4          # 13 min 29 s
   signoff run signoff/tse_lane.toml --release -j 8 --out build/signoff/tse_lane.release      # 11 min 52 s
   signoff run signoff/mancos_tse.toml --release -j 8 --out build/signoff/mancos_tse.release  # 25 min 20 s

Verdicts
--------

``make signoff`` (the record check judged ``runs/signoff.csv`` against this rebuild)::

   SIGNOFF PASS tse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mancos_tse: 31 passed; not applicable: frozen, rebuilt, faults

``signoff run --release``::

   SIGNOFF PASS tse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mancos_tse: 31 passed; not applicable: frozen, rebuilt, faults

Figures of the release runs (from their last lines): lane setup +0.712 ns, hold +0.108 ns,
37.6 mW; top setup +0.645 ns, hold +0.100 ns, 163.2 mW. Every project check of
``make signoff`` passed, with the same values as run 22 (flat timing, clock insertion 3.131
ns and skew 0.514 ns, ratio skew 0.271 ns, utilization 56.5%, current density, crosstalk
estimate lane setup +0.118 ns and hold +0.023 ns, top +0.182 ns and +0.084 ns, latency 12
edges). ``make density`` passed at both levels with the density table of run 22 (lane Metal3
37.83% lowest metal, top Activ 37.72% lowest). ``make worst-paths`` wrote the paths of
``runs/22_worst_paths.txt`` unchanged.

Timing views by corner
----------------------

Each corner's view of the lane is written in a session of its own. In this run's hand-off,
the clock-to-output arcs of ``tse_lane`` span 1.948 to 4.390 ns in the slow view, 1.236 to
2.913 ns in the typical view and 0.822 to 1.922 ns in the fast view (first table value of
each rising-edge arc, read by a short script), so the fast view does not carry slow delays.

CI
--

``.ci/run`` on a clean clone of ``dbdc767`` with an empty HOME: 18 of 18 steps passed in 14
minutes.
