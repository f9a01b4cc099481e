Run 15: worst paths on record
=============================

The run records so far give the slack of each level, mode and corner, not the paths
behind it. This run reads run 14's reports and records those paths: at each level
(``tse_lane``, ``mancos_tse``), in func and in scan_shift, the three worst setup paths at
the slow corner and the three worst hold paths at the fast corner from the sign-off's own
timing reports, and from the flat timing the worst path of the whole design and of each
boundary selection (the fill port into lane 0, the fill hop across each lane boundary,
each lane's word into the merge, and the merge into the sequence unit). Nothing was
rebuilt, and every figure is run 14's except where this record says otherwise.

How the excerpts are made
-------------------------

``scripts/worst_paths.tcl`` (``make worst-paths``, commit ``58dfbf6``) reads a build
folder: the sign-off's ``setup.rpt`` and ``hold.rpt`` of each level, mode and corner under
``signoff/LEVEL/timing``, with the figures of its ``report.json``, and the flat timing's
reports and logs under ``mancos_tse``. It writes three lines for each path:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Line
     - Contents
   * - First
     - slack (ns), check, path group, path type, startpoint, endpoint pin and its cell
   * - Second
     - units that the data path passes (repair buffers belong to none), number of stages,
       the input budget of a port, clock arrival at the launching and at the capturing
       register, counted from each clock edge, and the library check. For an input port
       the launch figure is the arrival at the register that the port's budget counts
       from.
   * - Third
     - the three largest stage delays, each with its output pin and cell

It stops with ``FAIL`` and writes nothing on a missing report, a line that fits no part of
a path, a sign-off report whose worst path is not the sign-off's figure for that mode and
corner, and a flat selection judged in the log whose path is missing from the report or
has another slack. A sign-off report holds the five worst paths of each path group, so at
most five paths can be asked for. Flat reports give two decimals.

Run 14's flat timing had no selection from the merge into the sequence unit, so
``scripts/flat_timing.tcl`` now judges one (commit ``d918b30``). The flat timing was run
again with it on run 14's netlists and parasitics, in both modes at both corners, with
the Makefile's flat timing command on one thread and this run's build folder as output.
Every figure that run 14 had came out the same, and each report is run 14's with the new
paths added at its end. The new selection passed in all four runs:

.. list-table::
   :header-rows: 1

   * - Merge to sequence unit
     - func, slow
     - func, fast
     - scan_shift, slow
     - scan_shift, fast
   * - Setup WNS (ns)
     - +4.088
     - +6.008
     - +35.555
     - +37.475
   * - Hold WNS (ns)
     - +0.650
     - +0.208
     - +0.650
     - +0.208

The excerpts below were written by::

   make worst-paths

with this run's build folder as ``build``, where ``signoff`` is a link to the sign-off
folder of run 14's build folder and ``mancos_tse``
holds the flat timing run again. The same script on run 14's build folder as it stands (``RUN14_BUILD``)::

   tclsh scripts/worst_paths.tcl RUN14_BUILD build/run14_worst_paths.txt

gave the same text less the four ``merge to sequence unit`` entries.

The script was seen to stop on a copy of run 14's reports in which the lane's func
setup report was cut after half of its lines::

   worst_paths: reading build/bad_truncated/signoff/tse_lane/report.json
   worst_paths: reading build/bad_truncated/signoff/tse_lane/timing/func/slow_1p08V_125C/setup.rpt
   worst_paths: FAIL build/bad_truncated/signoff/tse_lane/timing/func/slow_1p08V_125C/setup.rpt ends inside the path that begins on line 386

It exited with 1 and wrote no excerpts. It also stopped on that report cut cleanly before
its worst path (``has no worst path of 0.712086 ns, the sign-off's
setup_slack_func_slow_1p08V_125C_ns``), on a missing flat report, and on a flat report
with one row replaced by text.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 15 9 24 26 26

   * - Level, mode, check
     - Worst (ns)
     - Path
     - Limited by
     - Tried next for more margin
   * - Lane, func, setup
     - +0.712
     - ``scan_in[0]`` to the reader's ``skid1[42]`` scan input
     - the 6.0 ns scan_in budget, then a wire from the north pins to the SRAM channel
     - start each chain at a flop beside its scan_in pin
   * - Lane, func, setup, first path between registers
     - +0.733
     - SRAM 2 ``A_DOUT[63]`` to ``u_reader.read_data2[63]``
     - SRAM clock-to-output, 6.78 ns, and an SRAM clock 0.17 ns later than the read
       register's
     - advance the SRAMs' clock pins
   * - Lane, func, hold
     - +0.109
     - ``cfg_addr[2]`` to ``cfg_addr_q[2]``
     - a minimum input delay of 0 ns and a capture clock 0.06 ns later than the budget's
       register
     - a higher hold margin in the repair after routing
   * - Lane, scan_shift, setup
     - +12.820
     - ``fill_out_data[410]`` register to its port
     - the 24 ns output budget
     - nothing needed
   * - Lane, scan_shift, hold
     - +0.108
     - ``cfg_addr[2]`` to ``cfg_addr_q[2]``
     - as in func
     - as in func
   * - Top, func, setup
     - +0.790
     - ``scan_in[13]`` to lane 3's ``scan_in[1]``
     - a long wire from the north pins to lane 3 through two buf_1
     - larger cells on that wire
   * - Top, func, hold
     - +0.111
     - result FIFO entry 9 to the sequence unit's ``cap_lane[0]`` scan input
     - the clock-tree difference between a gated FIFO entry and the sequence unit, 0.14 ns
     - a delay cell on the scan input
   * - Top, scan_shift, setup
     - +16.471
     - ``match_ready`` to the result FIFO's output word
     - the 16 ns input budget
     - nothing needed
   * - Top, scan_shift, hold
     - +0.111
     - as in func
     - as in func
     - as in func
   * - Flat, func, setup
     - +0.734
     - lane 0's SRAM 2 read
     - as in the lane
     - as in the lane
   * - Flat, func, hold
     - +0.096
     - lane 0's ``fill_toggle`` (clk_fill) to ``toggle_seen`` (clk_srch)
     - clk_srch 0.13 ns later than clk_fill at the two registers
     - a delay cell before ``toggle_seen``

The boundary selections of the flat timing, worst of each (ns):

.. list-table::
   :header-rows: 1

   * - Selection
     - Setup, func, slow
     - Hold, func, fast
     - Setup, scan_shift, slow
     - Hold, scan_shift, fast
   * - Fill port to lane 0
     - +13.653
     - +0.400
     - +36.287
     - +0.400
   * - Fill hop, lane 0 to 1 / 1 to 2 / 2 to 3
     - +12.596 / +12.578 / +12.547
     - +0.770 / +0.720 / +0.767
     - +35.230 / +35.212 / +35.182
     - +0.770 / +0.720 / +0.767
   * - Lane 0 / 1 / 2 / 3 to merge
     - +5.615 / +6.035 / +5.797 / +4.225
     - +0.329 / +0.346 / +0.357 / +0.453
     - +36.332 / +36.752 / +36.514 / +34.942
     - +0.329 / +0.346 / +0.357 / +0.453
   * - Merge to sequence unit (this run)
     - +4.088
     - +0.208
     - +35.555
     - +0.208

Lane
----

::

   tse_lane, func, setup at slow_1p08V_125C, worst of 15 paths in 3 path groups
   +0.7121 setup clk_srch (max): scan_in[0] -> u_reader.skid1[42]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
       units port, u_reader; 10 stages; input external delay 6.0000; clock arrival 1.7303 / 1.5690; library setup time -0.3294
       largest 0.1375 hold14815/X (sg13g2_buf_1), 0.1199 rebuffer11452/Y (sg13g2_inv_8), 0.1197 rebuffer10650/Y (sg13g2_inv_8)
   +0.7327 setup clk_srch (max): u_bank.u_sram2.u_macro -> u_reader.read_data2[63]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_bank, u_reader; 3 stages; clock arrival 1.7232 / 1.5565; library setup time -0.3287
       largest 6.7818 u_bank.u_sram2.u_macro/A_DOUT[63] (RM_IHPSG13_1P_512x64_c2_bm_bist), 0.1344 rebuffer2163/X (sg13g2_buf_1), 0.0007 u_reader.read_data2[63]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   +0.7425 setup clk_srch (max): u_bank.u_sram2.u_macro -> u_reader.read_data2[62]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_bank, u_reader; 3 stages; clock arrival 1.7232 / 1.5569; library setup time -0.3257
       largest 6.7822 u_bank.u_sram2.u_macro/A_DOUT[62] (RM_IHPSG13_1P_512x64_c2_bm_bist), 0.1277 rebuffer2162/X (sg13g2_buf_1), 0.0006 u_reader.read_data2[62]$_DFF_P_/D (sg13g2_sdfrbpq_1)

   tse_lane, func, hold at fast_1p32V_m40C, worst of 15 paths in 3 path groups
   +0.1093 hold clk_srch (min): cfg_addr[2] -> cfg_addr_q[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units port, tse_lane; 3 stages; input external delay 0.0000; clock arrival 0.6604 / 0.7248; library hold time -0.0999
       largest 0.1152 hold12863/X (sg13g2_dlygate4sd2_1), 0.0085 cfg_addr[2] (in), 0.0001 cfg_addr_q[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   +0.1095 hold clk_srch (min): cfg_addr[1] -> cfg_addr_q[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units port, tse_lane; 3 stages; input external delay 0.0000; clock arrival 0.6604 / 0.7249; library hold time -0.0999
       largest 0.1154 hold12864/X (sg13g2_dlygate4sd2_1), 0.0085 cfg_addr[1] (in), 0.0001 cfg_addr_q[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   +0.1098 hold clk_srch (min): u_fill_writer.entry2[155]$_DFF_P_ -> u_fill_writer.entry0[155]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
       units u_fill_writer; 2 stages; clock arrival 0.6397 / 0.7420; library hold time -0.0941
       largest 0.1369 u_fill_writer.entry2[155]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.0006 u_fill_writer.entry0[155]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)

   tse_lane, scan_shift, setup at slow_1p08V_125C, worst of 5 paths in 1 path group
   +12.8199 output scan_clk (max): u_fill_writer.fill_out_data[410]$_DFF_PN0_ -> fill_out_data[410] (out)
       units u_fill_writer, port; 6 stages; clock arrival 1.7322 / 1.7301; output external delay -24.0000
       largest 0.7656 rebuffer2846/X (sg13g2_buf_2), 0.4591 output10235/X (sg13g2_buf_1), 0.3476 u_fill_writer.fill_out_data[410]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   +12.8349 output scan_clk (max): u_fill_writer.fill_out_data[302]$_DFF_PN0_ -> fill_out_data[302] (out)
       units u_fill_writer, port; 6 stages; clock arrival 1.7419 / 1.7301; output external delay -24.0000
       largest 0.6964 rebuffer2721/X (sg13g2_buf_2), 0.4365 u_fill_writer.fill_out_data[302]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.4260 output10115/X (sg13g2_buf_1)
   +12.8493 output scan_clk (max): u_fill_writer.fill_out_data[432]$_DFF_PN0_ -> fill_out_data[432] (out)
       units u_fill_writer, port; 6 stages; clock arrival 1.7310 / 1.7301; output external delay -24.0000
       largest 0.7442 rebuffer2870/X (sg13g2_buf_2), 0.4224 output10259/X (sg13g2_buf_1), 0.3765 u_fill_writer.fill_out_data[432]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)

   tse_lane, scan_shift, hold at fast_1p32V_m40C, worst of 5 paths in 1 path group
   +0.1076 hold scan_clk (min): cfg_addr[2] -> cfg_addr_q[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units port, tse_lane; 3 stages; input external delay 0.0000; clock arrival 0.6587 / 0.7248; library hold time -0.0999
       largest 0.1152 hold12863/X (sg13g2_dlygate4sd2_1), 0.0085 cfg_addr[2] (in), 0.0001 cfg_addr_q[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   +0.1078 hold scan_clk (min): cfg_addr[1] -> cfg_addr_q[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units port, tse_lane; 3 stages; input external delay 0.0000; clock arrival 0.6587 / 0.7249; library hold time -0.0999
       largest 0.1154 hold12864/X (sg13g2_dlygate4sd2_1), 0.0085 cfg_addr[1] (in), 0.0001 cfg_addr_q[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   +0.1085 hold scan_clk (min): cfg_addr[0] -> cfg_addr_q[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units port, tse_lane; 3 stages; input external delay 0.0000; clock arrival 0.6587 / 0.7250; library hold time -0.1000
       largest 0.1158 hold12862/X (sg13g2_dlygate4sd2_1), 0.0089 cfg_addr[0] (in), 0.0001 cfg_addr_q[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

The worst func setup path starts at a scan input. The func constraints time the scan
ports because a scan flop checks its shift input whatever ``scan_en`` holds. The 6.0 ns
budget of ``scan_in`` counts from the clock at a match FIFO register (1.730 ns), and the
data then crosses the lane from its north pins to the reader in the SRAM channel through
six inv_8 repeaters and two hold buffers, 0.88 ns in all. The reader's register sees its
clock 0.16 ns before the budget's register does. If more margin were needed, the chains
would be stitched so that each one starts at a flop beside its ``scan_in`` pin, which
takes the wire out of the budgeted path.

The first path between registers follows at +0.733 ns and is the risk that the plan named.
SRAM 2 gives its read data 6.78 ns after its clock (the slow view with the 5% late
derate), and a buf_1 lies between the pin and the read register. The tree reaches the
SRAM's clock pin 0.17 ns after the read register's, which costs this path as much. The
next step would be to advance the SRAMs' clock pins. Their input paths have at least
2.63 ns of setup at the slow corner to give (``u_bank.u_sram2.u_macro/A_ADDR[0]``), and
their hold, at least 0.222 ns at the fast corner, only grows when the clock comes earlier.

The worst hold paths, 0.109 to 0.110 ns in func, sit just above the 0.08 ns that the
repair after routing keeps with switching neighbours counted. Two are configuration
inputs. Their minimum input delay is 0 ns from a predicate register's clock (0.660 ns),
their capture registers are clocked 0.064 ns later, and one dlygate4sd2 holds them. The
third is a scan hop between two fill writer registers behind different clock gates,
whose clocks differ by 0.10 ns, with Q driving SCD directly. A higher hold margin in the
repair would widen all three at the cost of more delay cells.

In scan_shift the worst setup path is a fill output against its 24 ns budget, 12.8 ns to
spare, and its largest stage is a buf_2 that drives 301 fF toward the east pins. Hold is
the same configuration inputs as in func, at +0.108 ns.

Top
---

::

   mancos_tse, func, setup at slow_1p08V_125C, worst of 30 paths in 6 path groups
   +0.7904 setup clk_srch (max): scan_in[13] -> u_lane3/scan_in[1] (tse_lane)
       units port, u_lane3; 5 stages; input external delay 4.1670; clock arrival 3.0902 / 1.1844; library setup time 0.4363
       largest 0.6081 max_length4037/X (sg13g2_buf_1), 0.5943 hold8343/X (sg13g2_buf_1), 0.3704 rebuffer1314/X (sg13g2_buf_2)
   +0.8321 setup clk_srch (max): scan_in[12] -> u_lane3/scan_in[0] (tse_lane)
       units port, u_lane3; 5 stages; input external delay 4.1670; clock arrival 3.0902 / 1.1844; library setup time 0.0495
       largest 0.5753 max_length4036/X (sg13g2_buf_1), 0.3026 hold8345/X (sg13g2_buf_1), 0.2791 rebuffer1313/X (sg13g2_buf_1)
   +0.8812 setup clk_srch (max): phase_sync -> u_clkrst.div_count[0]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)
       units port, u_clkrst; 8 stages; input external delay 4.1670; clock arrival 3.0902 / 2.7886; library setup time -0.3145
       largest 0.8147 input4862/X (sg13g2_dlygate4sd3_1), 0.7695 hold6896/X (sg13g2_dlygate4sd3_1), 0.2618 rebuffer2651/X (sg13g2_buf_8)

   mancos_tse, func, hold at fast_1p32V_m40C, worst of 25 paths in 5 path groups
   +0.1114 hold clk_seq (min): u_result_fifo.g_entry[9].data[32]$_DFF_P_ -> u_seq.cap_lane[0]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
       units u_result_fifo, u_seq; 2 stages; clock arrival 1.0649 / 1.2041; library hold time -0.0921
       largest 0.1330 u_result_fifo.g_entry[9].data[32]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.0004 u_seq.cap_lane[0]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
   +0.1151 hold clk_seq (min): u_result_fifo.g_entry[9].data[25]$_DFF_P_ -> u_result_fifo.out_data[25]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
       units u_result_fifo; 2 stages; clock arrival 1.0652 / 1.2045; library hold time -0.0927
       largest 0.1359 u_result_fifo.g_entry[9].data[25]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.0006 u_result_fifo.out_data[25]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
   +0.1153 hold clk_seq (min): u_result_fifo.g_entry[5].data[10]$_DFF_P_ -> u_seq.result_data[10]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
       units u_result_fifo, u_seq; 2 stages; clock arrival 1.0687 / 1.2059; library hold time -0.0926
       largest 0.1343 u_result_fifo.g_entry[5].data[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.0005 u_seq.result_data[10]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)

   mancos_tse, scan_shift, setup at slow_1p08V_125C, worst of 5 paths in 1 path group
   +16.4709 setup scan_clk (max): match_ready -> u_result_fifo.out_data[52]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
       units port, u_result_fifo; 26 stages; input external delay 16.0000; clock arrival 3.1004 / 2.6907; library setup time -0.3339
       largest 0.7132 rebuffer2631/X (sg13g2_dlygate4sd3_1), 0.4690 _11621_/Y (sg13g2_nand2b_1), 0.3408 rebuffer4019/X (sg13g2_buf_1)
   +16.4718 setup scan_clk (max): match_ready -> u_result_fifo.out_data[36]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
       units port, u_result_fifo; 26 stages; input external delay 16.0000; clock arrival 3.1004 / 2.6906; library setup time -0.3376
       largest 0.7132 rebuffer2631/X (sg13g2_dlygate4sd3_1), 0.4690 _11621_/Y (sg13g2_nand2b_1), 0.3408 rebuffer4019/X (sg13g2_buf_1)
   +16.4804 setup scan_clk (max): match_ready -> u_result_fifo.out_data[53]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
       units port, u_result_fifo; 26 stages; input external delay 16.0000; clock arrival 3.1004 / 2.6907; library setup time -0.3344
       largest 0.7132 rebuffer2631/X (sg13g2_dlygate4sd3_1), 0.4690 _11621_/Y (sg13g2_nand2b_1), 0.3408 rebuffer4019/X (sg13g2_buf_1)

   mancos_tse, scan_shift, hold at fast_1p32V_m40C, worst of 5 paths in 1 path group
   +0.1114 hold scan_clk (min): u_result_fifo.g_entry[9].data[32]$_DFF_P_ -> u_seq.cap_lane[0]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
       units u_result_fifo, u_seq; 2 stages; clock arrival 1.1301 / 1.2762; library hold time -0.0921
       largest 0.1330 u_result_fifo.g_entry[9].data[32]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.0004 u_seq.cap_lane[0]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
   +0.1151 hold scan_clk (min): u_result_fifo.g_entry[9].data[25]$_DFF_P_ -> u_result_fifo.out_data[25]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
       units u_result_fifo; 2 stages; clock arrival 1.1304 / 1.2766; library hold time -0.0927
       largest 0.1359 u_result_fifo.g_entry[9].data[25]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.0006 u_result_fifo.out_data[25]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
   +0.1153 hold scan_clk (min): u_result_fifo.g_entry[5].data[10]$_DFF_P_ -> u_seq.result_data[10]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
       units u_result_fifo, u_seq; 2 stages; clock arrival 1.1338 / 1.2779; library hold time -0.0926
       largest 0.1343 u_result_fifo.g_entry[5].data[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.0005 u_seq.result_data[10]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)

The three worst func setup paths start at input ports, and each budget (4.167 ns) counts
from the clock at ``u_cfg_bus.rule_window[2]``, 3.090 ns. The two scan paths run from
the north pins to lane 3 through a max-length buffer and a hold buffer, both buf_1 with
slews near 0.7 ns, which with one buf_2 take 1.57 ns of the 1.66 ns path. Lane 3's view
gives ``scan_in[1]`` a setup of -0.436 ns against its ``clk_srch`` pin. Larger cells on
that wire would be tried next, the hold buffer among them, because the path holds by
0.49 ns at the fast corner. ``phase_sync`` carries 2.0 ns of delay cells into the divider
counter (two dlygate4sd3 of 0.815 and 0.770 ns, a dlygate4sd1 and a buf_1), while its
hold at the fast corner has 0.796 ns to spare, so one dlygate4sd3 could be taken out.
The first path between registers, ``u_cfg_bus.rule_window[32]`` to
``u_seq.result_valid``, has +1.218 ns (from the sign-off's table of endpoint slacks,
``sta.tsv``, since the report holds five paths a group).

The worst hold paths, +0.111 to +0.115 ns, are scan hops on clk_seq from result FIFO
entries, each behind its own clock gate, into registers of the sequence unit and of the
FIFO's output on other branches of the tree. The capture clock comes 0.14 ns later, of
which 0.075 ns returns as reconvergence pessimism, and Q drives SCD directly. Shift mode
shows the same three paths with the same slack, because scan_clk enters at the same
root mux and the tree below it is the same. A delay cell on these scan inputs, or a
higher hold margin in the repair, would be tried next.

In scan_shift the worst setup path runs from ``match_ready`` through 26 stages of the
result FIFO's read logic against its 16 ns budget, with 16.5 ns to spare.

Flat timing
-----------

::

   flat, func, setup at slow, worst path of each selection
   all paths, WNS 0.734 ns
   +0.73 setup clk_srch (max): u_lane0/u_bank.u_sram2.u_macro -> u_lane0/u_reader.read_data2[63]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane0/u_bank, u_lane0/u_reader; 3 stages; clock arrival 2.85 / 2.57; library setup time -0.33
       largest 6.78 u_lane0/u_bank.u_sram2.u_macro/A_DOUT[63] (RM_IHPSG13_1P_512x64_c2_bm_bist), 0.13 u_lane0/rebuffer2163/X (sg13g2_buf_1), 0.00 u_lane0/u_reader.read_data2[63]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   fill port to u_lane0, WNS 13.653 ns
   +13.65 setup clk_fill (max): u_fill_port.beat_data[509]$_DFF_P_ -> u_lane0/u_fill_writer.fill_out_data[509]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_fill_port, u_lane0/u_fill_writer; 5 stages; clock arrival 2.88 / 2.59; library setup time -0.32
       largest 0.92 u_fill_port.beat_data[509]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.89 u_lane0/hold12684/X (sg13g2_dlygate4sd3_1), 0.11 u_lane0/hold12685/X (sg13g2_buf_1)
   fill u_lane0 to u_lane1, WNS 12.596 ns
   +12.60 setup clk_fill (max): u_lane0/u_fill_writer.fill_out_data[55]$_DFF_PN0_ -> u_lane1/u_fill_writer.fill_out_data[55]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_lane0/u_fill_writer, u_lane1/u_fill_writer; 9 stages; clock arrival 2.85 / 2.62; library setup time -0.32
       largest 0.85 u_lane1/hold12823/X (sg13g2_dlygate4sd3_1), 0.58 u_lane0/rebuffer2963/X (sg13g2_buf_2), 0.55 u_lane0/hold14410/X (sg13g2_buf_1)
   fill u_lane1 to u_lane2, WNS 12.578 ns
   +12.58 setup clk_fill (max): u_lane1/u_fill_writer.fill_out_data[55]$_DFF_PN0_ -> u_lane2/u_fill_writer.fill_out_data[55]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_lane1/u_fill_writer, u_lane2/u_fill_writer; 9 stages; clock arrival 2.90 / 2.68; library setup time -0.32
       largest 0.85 u_lane2/hold12823/X (sg13g2_dlygate4sd3_1), 0.58 u_lane1/rebuffer2963/X (sg13g2_buf_2), 0.55 u_lane1/hold14410/X (sg13g2_buf_1)
   fill u_lane2 to u_lane3, WNS 12.547 ns
   +12.55 setup clk_fill (max): u_lane2/u_fill_writer.fill_out_data[55]$_DFF_PN0_ -> u_lane3/u_fill_writer.fill_out_data[55]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_lane2/u_fill_writer, u_lane3/u_fill_writer; 9 stages; clock arrival 2.97 / 2.69; library setup time -0.32
       largest 0.85 u_lane3/hold12823/X (sg13g2_dlygate4sd3_1), 0.58 u_lane2/rebuffer2963/X (sg13g2_buf_2), 0.55 u_lane2/hold14410/X (sg13g2_buf_1)
   u_lane0 to merge, WNS 5.615 ns
   +5.62 setup clk_srch (max): u_lane0/u_match_fifo.match_tlp[55]$_DFF_PN0_ -> u_merge.in_tlp[55]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane0/u_match_fifo, u_merge; 4 stages; clock arrival 2.87 / 2.71; library setup time -0.55
       largest 0.78 rebuffer1417/X (sg13g2_buf_1), 0.75 u_lane0/u_match_fifo.match_tlp[55]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.29 u_lane0/output10471/X (sg13g2_buf_1)
   u_lane1 to merge, WNS 6.035 ns
   +6.03 setup clk_srch (max): u_lane1/u_match_fifo.match_tlp[55]$_DFF_PN0_ -> u_merge.in_tlp[111]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane1/u_match_fifo, u_merge; 4 stages; clock arrival 2.87 / 2.71; library setup time -0.32
       largest 0.75 u_lane1/u_match_fifo.match_tlp[55]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.62 hold6481/X (sg13g2_dlygate4sd3_1), 0.29 u_lane1/output10471/X (sg13g2_buf_1)
   u_lane2 to merge, WNS 5.797 ns
   +5.80 setup clk_srch (max): u_lane2/u_match_fifo.match_ts[41]$_DFF_PN0_ -> u_merge.in_ts[137]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane2/u_match_fifo, u_merge; 6 stages; clock arrival 2.88 / 2.72; library setup time -0.31
       largest 0.73 u_lane2/output10512/X (sg13g2_buf_1), 0.59 u_lane2/u_match_fifo.match_ts[41]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.34 hold9203/X (sg13g2_buf_2)
   u_lane3 to merge, WNS 4.225 ns
   +4.22 setup clk_srch (max): u_lane3/u_match_fifo.match_ts[12]$_DFF_PN0_ -> u_merge.in_ts[156]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane3/u_match_fifo, u_merge; 6 stages; clock arrival 2.97 / 2.71; library setup time -0.34
       largest 1.19 max_cap4093/X (sg13g2_buf_1), 0.67 rebuffer1457/X (sg13g2_buf_1), 0.55 u_lane3/output10480/X (sg13g2_buf_1)
   merge to sequence unit, WNS 4.088 ns
   +4.09 setup clk_seq (max): u_merge.out_valid$_DFFE_PP0P_ -> u_seq.cap_ts[3]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
       units u_merge, u_seq; 10 stages; clock arrival 3.00 / 2.51; library setup time -0.34
       largest 0.43 u_merge.out_valid$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1), 0.32 rebuffer2697/X (sg13g2_buf_2), 0.32 _14729_/X (sg13g2_mux2_1)

   flat, func, hold at fast, worst path of each selection
   all paths, WNS 0.096 ns
   +0.10 hold clk_srch (min): u_lane0/u_fill_writer.fill_toggle$_DFF_PN0_ -> u_lane0/u_fill_writer.toggle_seen$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_lane0/u_fill_writer; 2 stages; clock arrival 1.13 / 1.26; library hold time -0.10
       largest 0.17 u_lane0/u_fill_writer.fill_toggle$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.00 u_lane0/u_fill_writer.toggle_seen$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   fill port to u_lane0, WNS 0.400 ns
   +0.40 hold clk_fill (min): u_fill_port.beat_data[26]$_DFF_P_ -> u_lane0/u_fill_writer.fill_out_data[26]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_fill_port, u_lane0/u_fill_writer; 4 stages; clock arrival 1.12 / 1.24; library hold time -0.10
       largest 0.24 u_lane0/hold12180/X (sg13g2_dlygate4sd3_1), 0.14 u_fill_port.beat_data[26]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.04 u_lane0/hold12181/X (sg13g2_buf_2)
   fill u_lane0 to u_lane1, WNS 0.770 ns
   +0.77 hold clk_fill (min): u_lane0/u_fill_writer.fill_out_data[2]$_DFF_PN0_ -> u_lane1/u_fill_writer.fill_out_data[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_lane0/u_fill_writer, u_lane1/u_fill_writer; 8 stages; clock arrival 1.13 / 1.25; library hold time -0.09
       largest 0.24 u_lane1/hold12228/X (sg13g2_dlygate4sd3_1), 0.17 u_lane0/rebuffer2718/X (sg13g2_buf_2), 0.14 u_lane0/u_fill_writer.fill_out_data[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   fill u_lane1 to u_lane2, WNS 0.720 ns
   +0.72 hold clk_fill (min): u_lane1/u_fill_writer.fill_out_data[2]$_DFF_PN0_ -> u_lane2/u_fill_writer.fill_out_data[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_lane1/u_fill_writer, u_lane2/u_fill_writer; 8 stages; clock arrival 1.13 / 1.28; library hold time -0.09
       largest 0.24 u_lane2/hold12228/X (sg13g2_dlygate4sd3_1), 0.17 u_lane1/rebuffer2718/X (sg13g2_buf_2), 0.14 u_lane1/u_fill_writer.fill_out_data[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   fill u_lane2 to u_lane3, WNS 0.767 ns
   +0.77 hold clk_fill (min): u_lane2/u_fill_writer.fill_out_data[2]$_DFF_PN0_ -> u_lane3/u_fill_writer.fill_out_data[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_lane2/u_fill_writer, u_lane3/u_fill_writer; 8 stages; clock arrival 1.16 / 1.29; library hold time -0.09
       largest 0.24 u_lane3/hold12228/X (sg13g2_dlygate4sd3_1), 0.17 u_lane2/rebuffer2718/X (sg13g2_buf_2), 0.14 u_lane2/u_fill_writer.fill_out_data[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   u_lane0 to merge, WNS 0.329 ns
   +0.33 hold clk_srch (min): u_lane0/u_match_fifo.match_tlp[23]$_DFF_PN0_ -> u_merge.in_tlp[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane0/u_match_fifo, u_merge; 4 stages; clock arrival 1.12 / 1.24; library hold time -0.12
       largest 0.15 u_lane0/u_match_fifo.match_tlp[23]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.13 u_lane0/output10436/X (sg13g2_buf_1), 0.05 u_lane0/hold14912/X (sg13g2_buf_1)
   u_lane1 to merge, WNS 0.346 ns
   +0.35 hold clk_srch (min): u_lane1/u_match_fifo.match_tlp[12]$_DFF_PN0_ -> u_merge.in_tlp[68]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane1/u_match_fifo, u_merge; 5 stages; clock arrival 1.11 / 1.25; library hold time -0.09
       largest 0.24 u_lane1/u_match_fifo.match_tlp[12]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.08 u_lane1/output10424/X (sg13g2_buf_1), 0.04 hold6657/X (sg13g2_buf_1)
   u_lane2 to merge, WNS 0.357 ns
   +0.36 hold clk_srch (min): u_lane2/u_match_fifo.match_tlp[41]$_DFF_PN0_ -> u_merge.in_tlp[153]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane2/u_match_fifo, u_merge; 5 stages; clock arrival 1.15 / 1.27; library hold time -0.09
       largest 0.19 u_lane2/u_match_fifo.match_tlp[41]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.09 hold6583/X (sg13g2_dlygate4sd1_1), 0.08 u_lane2/output10456/X (sg13g2_buf_1)
   u_lane3 to merge, WNS 0.453 ns
   +0.45 hold clk_srch (min): u_lane3/u_match_fifo.match_tlp[24]$_DFF_PN0_ -> u_merge.in_tlp[192]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane3/u_match_fifo, u_merge; 4 stages; clock arrival 1.16 / 1.27; library hold time -0.14
       largest 0.19 rebuffer1559/X (sg13g2_buf_2), 0.15 u_lane3/u_match_fifo.match_tlp[24]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.06 u_merge.in_tlp[192]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   merge to sequence unit, WNS 0.208 ns
   +0.21 hold clk_seq (min): u_merge.out_tlp[8]$_DFFE_PP_ -> u_seq.cap_tlp[8]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
       units u_merge, u_seq; 3 stages; clock arrival 1.14 / 1.20; library hold time -0.10
       largest 0.15 u_merge.out_tlp[8]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1), 0.07 _14671_/X (sg13g2_mux2_1), 0.00 u_seq.cap_tlp[8]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)

   flat, scan_shift, setup at slow, worst path of each selection
   all paths, WNS 16.404 ns
   +16.40 setup scan_clk (max): match_ready -> u_result_fifo.out_data[36]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
       units port, u_result_fifo; 26 stages; input external delay 16.00; clock arrival 3.09 / 2.66; library setup time -0.34
       largest 0.72 rebuffer2631/X (sg13g2_dlygate4sd3_1), 0.41 _11621_/Y (sg13g2_nand2b_1), 0.34 rebuffer4019/X (sg13g2_buf_1)
   fill port to u_lane0, WNS 36.287 ns
   +36.29 setup scan_clk (max): u_fill_port.beat_data[509]$_DFF_P_ -> u_lane0/u_fill_writer.fill_out_data[509]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_fill_port, u_lane0/u_fill_writer; 5 stages; clock arrival 3.07 / 2.77; library setup time -0.32
       largest 0.92 u_fill_port.beat_data[509]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.89 u_lane0/hold12684/X (sg13g2_dlygate4sd3_1), 0.11 u_lane0/hold12685/X (sg13g2_buf_1)
   fill u_lane0 to u_lane1, WNS 35.230 ns
   +35.23 setup scan_clk (max): u_lane0/u_fill_writer.fill_out_data[55]$_DFF_PN0_ -> u_lane1/u_fill_writer.fill_out_data[55]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_lane0/u_fill_writer, u_lane1/u_fill_writer; 9 stages; clock arrival 3.04 / 2.80; library setup time -0.32
       largest 0.85 u_lane1/hold12823/X (sg13g2_dlygate4sd3_1), 0.58 u_lane0/rebuffer2963/X (sg13g2_buf_2), 0.55 u_lane0/hold14410/X (sg13g2_buf_1)
   fill u_lane1 to u_lane2, WNS 35.212 ns
   +35.21 setup scan_clk (max): u_lane1/u_fill_writer.fill_out_data[55]$_DFF_PN0_ -> u_lane2/u_fill_writer.fill_out_data[55]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_lane1/u_fill_writer, u_lane2/u_fill_writer; 9 stages; clock arrival 3.10 / 2.86; library setup time -0.32
       largest 0.85 u_lane2/hold12823/X (sg13g2_dlygate4sd3_1), 0.58 u_lane1/rebuffer2963/X (sg13g2_buf_2), 0.55 u_lane1/hold14410/X (sg13g2_buf_1)
   fill u_lane2 to u_lane3, WNS 35.182 ns
   +35.18 setup scan_clk (max): u_lane2/u_fill_writer.fill_out_data[55]$_DFF_PN0_ -> u_lane3/u_fill_writer.fill_out_data[55]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_lane2/u_fill_writer, u_lane3/u_fill_writer; 9 stages; clock arrival 3.16 / 2.87; library setup time -0.32
       largest 0.85 u_lane3/hold12823/X (sg13g2_dlygate4sd3_1), 0.58 u_lane2/rebuffer2963/X (sg13g2_buf_2), 0.55 u_lane2/hold14410/X (sg13g2_buf_1)
   u_lane0 to merge, WNS 36.332 ns
   +36.33 setup scan_clk (max): u_lane0/u_match_fifo.match_tlp[55]$_DFF_PN0_ -> u_merge.in_tlp[55]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane0/u_match_fifo, u_merge; 4 stages; clock arrival 3.07 / 2.88; library setup time -0.55
       largest 0.78 rebuffer1417/X (sg13g2_buf_1), 0.75 u_lane0/u_match_fifo.match_tlp[55]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.29 u_lane0/output10471/X (sg13g2_buf_1)
   u_lane1 to merge, WNS 36.752 ns
   +36.75 setup scan_clk (max): u_lane1/u_match_fifo.match_tlp[55]$_DFF_PN0_ -> u_merge.in_tlp[111]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane1/u_match_fifo, u_merge; 4 stages; clock arrival 3.06 / 2.89; library setup time -0.32
       largest 0.75 u_lane1/u_match_fifo.match_tlp[55]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.62 hold6481/X (sg13g2_dlygate4sd3_1), 0.29 u_lane1/output10471/X (sg13g2_buf_1)
   u_lane2 to merge, WNS 36.514 ns
   +36.51 setup scan_clk (max): u_lane2/u_match_fifo.match_ts[41]$_DFF_PN0_ -> u_merge.in_ts[137]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane2/u_match_fifo, u_merge; 6 stages; clock arrival 3.08 / 2.89; library setup time -0.31
       largest 0.73 u_lane2/output10512/X (sg13g2_buf_1), 0.59 u_lane2/u_match_fifo.match_ts[41]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.34 hold9203/X (sg13g2_buf_2)
   u_lane3 to merge, WNS 34.942 ns
   +34.94 setup scan_clk (max): u_lane3/u_match_fifo.match_ts[12]$_DFF_PN0_ -> u_merge.in_ts[156]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane3/u_match_fifo, u_merge; 6 stages; clock arrival 3.17 / 2.88; library setup time -0.34
       largest 1.19 max_cap4093/X (sg13g2_buf_1), 0.67 rebuffer1457/X (sg13g2_buf_1), 0.55 u_lane3/output10480/X (sg13g2_buf_1)
   merge to sequence unit, WNS 35.555 ns
   +35.56 setup scan_clk (max): u_merge.out_valid$_DFFE_PP0P_ -> u_seq.cap_ts[3]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
       units u_merge, u_seq; 10 stages; clock arrival 3.19 / 2.68; library setup time -0.34
       largest 0.43 u_merge.out_valid$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1), 0.32 rebuffer2697/X (sg13g2_buf_2), 0.32 _14729_/X (sg13g2_mux2_1)

   flat, scan_shift, hold at fast, worst path of each selection
   all paths, WNS 0.096 ns
   +0.10 hold scan_clk (min): u_lane0/u_fill_writer.fill_toggle$_DFF_PN0_ -> u_lane0/u_fill_writer.toggle_seen$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_lane0/u_fill_writer; 2 stages; clock arrival 1.20 / 1.34; library hold time -0.10
       largest 0.17 u_lane0/u_fill_writer.fill_toggle$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.00 u_lane0/u_fill_writer.toggle_seen$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   fill port to u_lane0, WNS 0.400 ns
   +0.40 hold scan_clk (min): u_fill_port.beat_data[26]$_DFF_P_ -> u_lane0/u_fill_writer.fill_out_data[26]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_fill_port, u_lane0/u_fill_writer; 4 stages; clock arrival 1.19 / 1.32; library hold time -0.10
       largest 0.24 u_lane0/hold12180/X (sg13g2_dlygate4sd3_1), 0.14 u_fill_port.beat_data[26]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.04 u_lane0/hold12181/X (sg13g2_buf_2)
   fill u_lane0 to u_lane1, WNS 0.770 ns
   +0.77 hold scan_clk (min): u_lane0/u_fill_writer.fill_out_data[2]$_DFF_PN0_ -> u_lane1/u_fill_writer.fill_out_data[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_lane0/u_fill_writer, u_lane1/u_fill_writer; 8 stages; clock arrival 1.20 / 1.33; library hold time -0.09
       largest 0.24 u_lane1/hold12228/X (sg13g2_dlygate4sd3_1), 0.17 u_lane0/rebuffer2718/X (sg13g2_buf_2), 0.14 u_lane0/u_fill_writer.fill_out_data[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   fill u_lane1 to u_lane2, WNS 0.720 ns
   +0.72 hold scan_clk (min): u_lane1/u_fill_writer.fill_out_data[2]$_DFF_PN0_ -> u_lane2/u_fill_writer.fill_out_data[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_lane1/u_fill_writer, u_lane2/u_fill_writer; 8 stages; clock arrival 1.20 / 1.36; library hold time -0.09
       largest 0.24 u_lane2/hold12228/X (sg13g2_dlygate4sd3_1), 0.17 u_lane1/rebuffer2718/X (sg13g2_buf_2), 0.14 u_lane1/u_fill_writer.fill_out_data[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   fill u_lane2 to u_lane3, WNS 0.767 ns
   +0.77 hold scan_clk (min): u_lane2/u_fill_writer.fill_out_data[2]$_DFF_PN0_ -> u_lane3/u_fill_writer.fill_out_data[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       units u_lane2/u_fill_writer, u_lane3/u_fill_writer; 8 stages; clock arrival 1.23 / 1.37; library hold time -0.09
       largest 0.24 u_lane3/hold12228/X (sg13g2_dlygate4sd3_1), 0.17 u_lane2/rebuffer2718/X (sg13g2_buf_2), 0.14 u_lane2/u_fill_writer.fill_out_data[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   u_lane0 to merge, WNS 0.329 ns
   +0.33 hold scan_clk (min): u_lane0/u_match_fifo.match_tlp[23]$_DFF_PN0_ -> u_merge.in_tlp[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane0/u_match_fifo, u_merge; 4 stages; clock arrival 1.19 / 1.32; library hold time -0.12
       largest 0.15 u_lane0/u_match_fifo.match_tlp[23]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.13 u_lane0/output10436/X (sg13g2_buf_1), 0.05 u_lane0/hold14912/X (sg13g2_buf_1)
   u_lane1 to merge, WNS 0.346 ns
   +0.35 hold scan_clk (min): u_lane1/u_match_fifo.match_tlp[12]$_DFF_PN0_ -> u_merge.in_tlp[68]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane1/u_match_fifo, u_merge; 5 stages; clock arrival 1.18 / 1.33; library hold time -0.09
       largest 0.24 u_lane1/u_match_fifo.match_tlp[12]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.08 u_lane1/output10424/X (sg13g2_buf_1), 0.04 hold6657/X (sg13g2_buf_1)
   u_lane2 to merge, WNS 0.357 ns
   +0.36 hold scan_clk (min): u_lane2/u_match_fifo.match_tlp[41]$_DFF_PN0_ -> u_merge.in_tlp[153]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane2/u_match_fifo, u_merge; 5 stages; clock arrival 1.22 / 1.35; library hold time -0.09
       largest 0.19 u_lane2/u_match_fifo.match_tlp[41]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.09 hold6583/X (sg13g2_dlygate4sd1_1), 0.08 u_lane2/output10456/X (sg13g2_buf_1)
   u_lane3 to merge, WNS 0.453 ns
   +0.45 hold scan_clk (min): u_lane3/u_match_fifo.match_tlp[24]$_DFF_PN0_ -> u_merge.in_tlp[192]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       units u_lane3/u_match_fifo, u_merge; 4 stages; clock arrival 1.23 / 1.35; library hold time -0.14
       largest 0.19 rebuffer1559/X (sg13g2_buf_2), 0.15 u_lane3/u_match_fifo.match_tlp[24]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.06 u_merge.in_tlp[192]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   merge to sequence unit, WNS 0.208 ns
   +0.21 hold scan_clk (min): u_merge.out_tlp[8]$_DFFE_PP_ -> u_seq.cap_tlp[8]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
       units u_merge, u_seq; 3 stages; clock arrival 1.21 / 1.28; library hold time -0.10
       largest 0.15 u_merge.out_tlp[8]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1), 0.07 _14671_/X (sg13g2_mux2_1), 0.00 u_seq.cap_tlp[8]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)

In the flat timing the worst setup path is lane 0's SRAM read, as in the lane. Every
boundary selection has far more margin. The fill port and the fill hops meet setup by 12.5
to 13.7 ns of the 16.666 ns clk_fill period, and their largest stages are the delay cells
that hold them against the lanes' -0.15 ns fill hold budgets (dlygate4sd3, 0.85 to 0.89
ns). Lane 3's word reaches the merge with the least margin of the four, 4.225 ns, since it
crosses the strip through a buf_1 that was added for the wire's capacitance (1.19 ns).
From the merge to the sequence unit, ``out_valid`` steers the load enables of the capture
registers and five buf_2 repeaters carry it from the middle of the strip to its east end
(1.45 ns of the path's 2.43 ns). clk_seq's 1.0 ns setup uncertainty and a capture clock
0.49 ns ahead of the merge's take another 1.49 ns, and 4.088 ns remain. If more were
needed, a copy of ``out_valid`` beside the sequence unit would take the repeaters out, and
a larger driver would take out lane 3's buf_1.

The worst flat hold, +0.096 ns, lies inside lane 0, from ``fill_toggle`` on clk_fill to
``toggle_seen`` on clk_srch, with Q driving D directly. clk_srch reaches ``toggle_seen``
0.13 ns after clk_fill reaches ``fill_toggle``. Most of that difference is inside the
lane, where clk_fill passes five alignment buffers and five tree buffers and clk_srch ten
tree buffers. The lane's own sign-off gives the same path +0.123 ns (``sta.tsv``), where
both clocks start together at the lane's pins. A delay cell before ``toggle_seen`` would
be tried first, as the crossing has a whole clk_srch period for setup.

The fill hops hold by 0.720 to 0.770 ns, which answers the plan's risk of fill hold at
the lane boundaries at the fast corner. The fill port into lane 0 holds by 0.400 ns, the
lane words into the merge by 0.329 to 0.453 ns and the merge into the sequence unit by
0.208 ns. In each the capture clock is 0.06 to 0.15 ns late. Each path
into a lane or into the merge has a delay cell or an output buffer in it, and the path
into the sequence unit holds through the capture register's enable mux alone. Shift mode
has the same hold paths with the same slack, and 16.4 ns or more of setup.

Not read or not checked
-----------------------

* None of the steps named above was tried. They would need a new layout and sign-off.
* Only the slow-corner setup and fast-corner hold reports were read. The typical corner,
  slow-corner hold (lane +0.339 ns, top +0.396 ns) and fast-corner setup were not.
* The router's estimate with switching neighbours (``make crosstalk``) has worst paths of
  its own, such as the lane's +0.200 ns setup in run 14, and they were not read.
* The merge into the sequence unit comes from the flat timing run again in this run on
  run 14's netlists and parasitics, not from run 14 itself.
