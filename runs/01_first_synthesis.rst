Run 1: first synthesis and the choice of PREDICATES
===================================================

Commit: the RTL before the storage clock gates (reconstructed in this record; the
netlists were not kept). Synthesis at the slow corner (1.08 V, 125 C) with the technology
LEF for wire loads, registers kept under their RTL names, 4 threads.

The first synthesis with PREDICATES = 8 counted the lane at 33,781 cells (flat, a scratch
script) and 35,306 cells with the project's script, against a plan of about 16,000. The top
without lanes counted 15,796. The cells went mostly to hold multiplexers on wide enabled
registers: about 3,070 in the fill writer's three 512-bit beat entries, 290 in each
predicate's value and mask registers, about 1,000 in the match FIFO's entries, and about
4,400 in the result FIFO at the top.

Fix: explicit clock gates (the ``tse_clock_gate`` wrapper, with ``scan_en`` on its test
enable so that every gated register shifts) on each beat entry, each match FIFO entry,
each predicate's registers and each result FIFO entry. Synthesis-inferred gating was
rejected because it uses the cell's test pin as a second enable, which leaves no way to
open the gates for scan shift.

.. list-table::
   :header-rows: 1

   * - Build
     - Lane cells
     - Top cells (lanes as black boxes)
   * - PREDICATES = 8, no storage gates
     - 35,306
     - 15,796
   * - PREDICATES = 8, storage gates
     - 29,492 (flat)
     - 11,007
   * - PREDICATES = 6, storage gates
     - 28,630
     - 11,570 (hierarchical)

PREDICATES moves the lane by about 700 cells per two predicates. The plan asks for the
value from 6 to 12 that comes nearest about 16,000 cells a lane, which is 6. The lane
stays well above the plan's figure: the decoder alone is about 12,300 cells, and the lane
limit of the specification (32,000 planned cells, 1.5 times that at most) is met. With four
lanes and the top the design is about 126,000 cells against the requirements' estimate of
79,000. This is listed as open in the README.
