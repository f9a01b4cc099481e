Run 28: causes of the cells that layout adds, release 1.1
=========================================================

Run 28 reads release 1.1's routed databases as run 27 rebuilt them from a clean clone of
commit ``12bbbe4`` (``final.def`` and ``1_synth.v`` of ``tse_lane`` and ``mancos_tse``),
and gives each row of the plan's table of cells that layout adds (Plan, "Cells that layout
adds") a count, a cell area and a cause read from the netlist. No layout was run. The
figures are what these two databases contain, and the causes are read from connectivity
and placement only, with no timing analysis.

You can repeat it with the commands below. ``L`` is
``/opt/orfs/flow/platforms/ihp-sg13g2`` and ``R`` is run 27's build folder::

   python3 scripts/cell_counts.py layout --no-tie-buffers \
       --lef $L/lef/sg13g2_stdcell.lef $L/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
       --synth $R/tse_lane/1_synth.v --def $R/tse_lane/final.def \
       --report /var/cache/causes/tse_lane.layout_cells.rpt
   python3 scripts/layout_causes.py \
       --lef $L/lef/sg13g2_stdcell.lef $L/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
       --liberty $L/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
       --synth $R/tse_lane/1_synth.v --def $R/tse_lane/final.def \
       --report /var/cache/causes/tse_lane.causes.rpt

The top takes the same two commands with ``mancos_tse`` in the paths, the lane's abstract
``$R/tse_lane/views/tse_lane.lef`` added to ``--lef``, and ``--top`` for
``layout_causes.py``. Both ``cell_counts.py layout`` runs end in the new check::

   FAIL cell_counts: 781 buffers (5236.4 um2) sit behind tie cells
   FAIL cell_counts: 606 buffers (4425.3 um2) sit behind tie cells

``python3 scripts/cell_counts_test.py /var/cache/causes/test`` with the two kit LEFs
passes 8 of 8, including the check failing on a layout with a buffer behind a tie cell and
passing on one without.

Cells that layout adds
----------------------

Areas are cell areas from the LEF sizes, in um2. The removed row gives the removed cells at
their synthesized size. The kept cells are counted as placed, with their scan twins and
resized drivers.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 10 12 26

   * - Row
     - Lane cells
     - Lane um2
     - Top cells
     - Top um2
     - Cause, in short
   * - Synthesized netlist
     - 28,592
     - 517,144
     - 11,414
     - 272,775
     -
   * - Synthesis cells removed
     - -2,888
     - -23,903
     - -749
     - -6,813
     -
   * - Fanout, load and slew buffers
     - 5,166
     - 38,834
     - 2,369
     - 18,325
     - enable and select nets of 65 or more loads, the lane's ``rst_n``
   * - Scan-enable tree
     - 1,113
     - 7,530
     - 727
     - 4,868
     - the tree that placement builds
   * - Buffers behind tie cells
     - 781
     - 5,236
     - 606
     - 4,425
     - one tie-high cell on every RESET_B of a flop without a reset
   * - Hold repair, delay cells
     - 1,011
     - 15,967
     - 1,354
     - 21,655
     - see the hold classes below
   * - Hold repair, buffers
     - 1,773
     - 12,998
     - 2,359
     - 17,277
     - see the hold classes below
   * - Clock buffers
     - 1,184
     - 22,116
     - 732
     - 14,882
     - not analysed
   * - Port buffers
     - 643
     - 4,670
     - 181
     - 1,343
     - one per port
   * - Tie cells
     - 828
     - 6,009
     - 0
     - 0
     - one for each tied SRAM pin
   * - Antenna cells
     - 666
     - 3,625
     - 1,220
     - 6,641
     - the cells that global routing puts at the lanes' edges
   * - Gates rebuilt by timing repair
     - 288
     - 2,814
     - 46
     - 406
     - not analysed
   * - Placed cells
     - 39,157
     - 707,306
     - 20,259
     - 416,040
     -
   * - Added by layout
     - 13,453
     - 119,799
     - 9,594
     - 89,822
     -

The lane's counts are the plan's (run 14), and its placed area is the 707,306 um2 of run
27's sign-off. The top differs from the plan's run-14 column. It has 2,369 fanout buffers
against 2,686, 606 tie buffers against 605, 3,713 hold cells against 3,914 and 20,259
placed cells against 20,719. Its placed area is 2,223 um2 below the 418,263 um2 of run 27's
sign-off, and this count does not show why.

Tie cells
---------

Each level keeps exactly one tie-high cell from synthesis, and it drives every RESET_B of a
flop without a reset through the whole buffer tree behind it:

.. list-table::
   :header-rows: 1

   * - Level
     - Tie cell
     - Pins reached
     - Buffers behind it
   * - ``tse_lane``
     - ``_44541_``
     - 4,464 RESET_B
     - 781 (5,236 um2)
   * - ``mancos_tse``
     - ``_17080_``
     - 3,581 RESET_B, 3 flop D, 1 clock gate GATE
     - 606 (4,425 um2)

The lane's other 828 tie cells (tie-low and tie-high) are made by layout, one for each tied
pin of the four SRAMs, and have no buffer behind them: A_BIST_DIN, A_BIST_BM and A_BM (256
each), A_BIST_ADDR (36), and A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN and
A_DLY (4 each). The scan pins need no tie cell at either level. One tie cell for each group
of at most 8 flops would take about 560 tie cells in the lane and 450 in the top, in place
of the buffers.

Hold repair
-----------

Each hold cell (a delay cell, or a cell whose name starts with ``hold``) is followed
through other hold and repair buffers to the pins beyond it, and is classed by them. A
cell counts as a scan link only when every pin beyond it is a scan data input (SCD, or a
lane's ``scan_in`` at the top). The fill boundary is a lane's ``fill_in`` pin at the top,
and at the lane a path from a ``fill_in`` port or to a ``fill_out`` port. A port input is a
path from any other input port, through its port buffer. Drivers are the distinct cells or
ports ahead of the hold cells.

.. list-table::
   :header-rows: 1

   * - Class
     - Lane cells
     - Lane delay cells
     - Lane um2
     - Top cells
     - Top delay cells
     - Top um2
   * - Scan-shift chain links
     - 76
     - 8
     - 615
     - 1,588
     - 122
     - 12,583
   * - Fill boundary
     - 1,742
     - 712
     - 18,779
     - 0
     - 0
     - 0
   * - Port inputs
     - 47
     - 42
     - 709
     - 561
     - 550
     - 9,041
   * - Short functional paths
     - 919
     - 249
     - 8,862
     - 1,564
     - 682
     - 17,308
   * - All
     - 2,784
     - 1,011
     - 28,965
     - 3,713
     - 1,354
     - 38,932

In the lane, 1,258 of the fill boundary's cells sit between the ``fill_in`` ports and the
``fill_out`` registers' D pins, and 476 between those registers and the ``fill_out_data``
ports. The functional class holds 260 cells on SRAM A_DIN, 56 on A_ADDR and 9 on A_MEN and
A_REN, 518 on gate inputs and 76 on flop D pins. At the top, no hold cell ends on a lane's
``fill_in`` pin. 512 of the port input cells are on ``fill_data`` into the fill port's
registers, and the functional class holds 1,130 cells on flop D pins, 257 on gate inputs
and 178 on output ports (``match_data`` 106, ``apb_prdata`` 32, ``scan_out`` 24).

The scan links with hold cells are the following. The clock relation is read from the
netlist, not from arrival times.

.. list-table::
   :header-rows: 1

   * - Scan links with hold cells
     - Lane
     - Top
   * - Links
     - 73
     - 782
   * - Source and end flops behind different clock gates (or one gated)
     - 63
     - 776
   * - Different leaves of one branch
     - 6
     - 1
   * - From a port or lane pin, or into a lane
     - 4
     - 5
   * - Shorter than 20 um
     - 50
     - 561
   * - 20 to 100 um
     - 19
     - 206
   * - 100 um or more
     - 4
     - 15
   * - Median distance
     - 16.8 um
     - 15.3 um
   * - Links with 2 hold cells or more
     - 3
     - 665

Almost every scan link that needs hold joins flops behind different clock gates, or a
gated flop and an ungated one. The chains follow the placement's serpentine order, which
does not keep the flops of one gate together. Which gates these are was not listed.

Fanout, load and slew buffers
-----------------------------

Each buffer is traced back through repair and hold buffers to its first other driver, and
the buffers behind one driver form its tree. 5,166 lane buffers form 1,775 trees and 2,369
top buffers form 923. Where the driver has no name from the RTL, the unit is that of the
nearest named cells beyond the tree's loads (marked ``*`` in the reports).

.. list-table::
   :header-rows: 1

   * - Largest lane trees
     - Loads
     - Buffers
     - um2
   * - port ``rst_n``
     - 908
     - 430
     - 4,353
   * - ``_36102_`` (or2, net ``_13953_``)
     - 480
     - 106
     - 735
   * - ``_35366_`` (and2, net ``_13217_``)
     - 480
     - 93
     - 677
   * - ``u_match_fifo.room`` Q (net ``_00001_``)
     - 493
     - 94
     - 602
   * - ``_25662_`` (nand2, net ``_03513_``)
     - 255
     - 55
     - 387
   * - ``u_decoder.position[5]`` Q
     - 225
     - 42
     - 307
   * - ``u_decoder.position[1]`` Q
     - 205
     - 32
     - 216

.. list-table::
   :header-rows: 1

   * - Largest top trees
     - Loads
     - Buffers
     - um2
   * - ``_10687_`` (mux2, net ``_03420_``)
     - 499
     - 104
     - 713
   * - ``remap6178`` (nor2, net ``_04458_``)
     - 128
     - 28
     - 526
   * - ``_10667_`` (and2, net ``_03400_``)
     - 238
     - 41
     - 303
   * - ``_11339_`` (inv, net ``_04072_``)
     - 192
     - 42
     - 260
   * - ``u_seq.cap_valid`` Q
     - 72
     - 14
     - 103

The four largest trees in the lane after ``rst_n`` drive the hold selects of the decoder's
enabled registers (see below). The lane has 43 trees of 65 to 128 loads at 132.5 um2 each
(5,695 um2 in all), which is the plan's figure for a select bit, and 20 trees of more loads
(10,237 um2).

.. list-table::
   :header-rows: 1

   * - Unit
     - Lane um2
     - Top um2
   * - ``u_decoder``
     - 10,083
     -
   * - ``u_fill_writer``
     - 9,132
     -
   * - ``u_match_fifo``
     - 6,098
     -
   * - ports (``rst_n``, ``scan_in``, ``test_mode``)
     - 4,498
     - 778
   * - ``g_predicate``
     - 2,948
     -
   * - ``u_bank``
     - 2,293
     -
   * - ``u_reader``
     - 1,876
     -
   * - ``u_result_fifo``
     -
     - 5,235
   * - ``u_merge``
     -
     - 4,812
   * - ``u_seq``
     -
     - 3,711
   * - ``u_cfg_bus``
     -
     - 2,753
   * - ``u_apb_regs``, ``u_fill_port``, ``u_clkrst``
     -
     - 486
   * - unnamed
     - 1,905
     - 552

Antenna cells
-------------

All of the top's antenna cells are the ones that global routing adds at the lanes' edges
(``block_antenna``). 739 stand within 20 um of a lane pin, 460 within 20 um of a top cell
input on a net that a lane drives, and 21 elsewhere. In the lane, 507 ``block_antenna``
cells stand beside the ``fill_out`` ports, and the antenna repair added 150 ``ANTENNA``
cells, 149 of them on nets to a port or an SRAM pin but further than 20 um from it.

Enabled registers
-----------------

``layout_causes.py`` looks in the synthesized netlist for flops whose D is their own Q
through a select. It takes the gates on paths from Q to D, at most three deep, follows
their other inputs back through buffers and inverters, and evaluates D for every value of
those inputs. A flop counts where D is either Q or a value that does not depend on Q, and
the inputs that decide which of them it is form the hold condition. Flops are grouped by
that condition. The per-bit hold logic is the area of the gates on those paths whose
output goes nowhere else.

.. list-table::
   :header-rows: 1

   * - Unit, groups of 8 bits or more
     - Groups
     - Bits
     - Hold logic um2
     - Less a clock gate a group, um2
   * - ``u_decoder``
     - 9
     - 1,327
     - 21,744
     - 16,703
   * - ``g_predicate``
     - 36
     - 844
     - 11,915
     - 10,783
   * - ``u_reader``
     - 6
     - 267
     - 4,396
     - 2,856
   * - ``u_fill_writer``
     - 2
     - 19
     - 294
     - 194
   * - Lane
     - 53
     - 2,457
     - 38,349
     - 30,537
   * - ``u_seq``
     - 6
     - 420
     - 7,064
     - 6,829
   * - ``u_cfg_bus``
     - 5
     - 192
     - 3,139
     - 2,959
   * - ``u_apb_regs``
     - 1
     - 42
     - 686
     - 655
   * - Top
     - 12
     - 654
     - 10,888
     - 10,444

The last column takes the gates off that a gated flop still needs (an inverter where its
data is the complement of an input) and one ``sg13g2_slgcp_1`` (30.84 um2) for each group.
The lane has 2,936 such flops and synthesis named 2,975 as enabled (``$_DFFE_``), and the
top 1,056 against 1,057. The decoder's largest groups hold on nets ``_13953_``,
``_13217_``, ``_00001_`` and ``_03513_``, which are the four largest buffer trees above,
so a clock gate on them would also take those trees' 2,400 um2. The report lists every
group with its hold condition.

What the method cannot see
--------------------------

* No timing was run. The hold classes do not say which corner, mode or margin needed a
  cell, and a clock gate moves an enable onto the gate's setup path, which is not checked
  here.
* A hold condition that depends on inputs more than three gates from D, or whose inputs
  are related through logic other than buffers and inverters, is missed or split into
  several groups. Lane flops left out with Q in the cone but no select: 47.
* One RTL enable that synthesis copied onto several nets gives several groups.
* The unit of an unnamed driver is taken from the cells it leads to, not from the RTL.
* A hold cell whose pins lead to several classes is counted once (15 at the top, 1 in the
  lane).
* Clock buffers and gates rebuilt by timing repair were not analysed.

Reports
-------

``/var/cache/causes/{tse_lane,mancos_tse}.causes.rpt`` list every tie net, the hold
classes with examples, the 40 largest trees, the antenna classes and every enabled-register
group. ``/var/cache/causes/{tse_lane,mancos_tse}.layout_cells.rpt`` hold the table by kind.
