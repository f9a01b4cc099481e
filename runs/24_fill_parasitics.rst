Run 24: does the sign-off's extraction include the metal fill?
==============================================================

Runs 14, 21 and 22 left open whether the sign-off's parasitics include the metal fill that
``density_fill`` places in the routed layout. This run (22 December 2026) answers that for
the lane. It compares the sign-off's own extraction with the flow's extraction, with and
without the fill, on nets that run beside fill, and times the lane's worst paths on each.
The answer is no. The sign-off's layout holds the fill, but its extraction reads none of
it.

Commands
--------

A clone of commit ``e0675f3`` (the release 1.1 flow) was placed beside the project's
checkout, with a build folder of its own::

   make tse_lane-finish tse_lane-views THREADS=4      # 6 min of stages
   signoff run signoff/tse_lane.toml --only timing -j 4 --out build/signoff/fillchk   # 7 min 11 s

   figures: period_ns=8.333 setup_slack_ns=0.71209 hold_slack_ns=0.10764 timed_endpoints=29264 exceptions=5 excepted_endpoints=0
   SIGNOFF PARTIAL tse_lane (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The figures equal release 1.1's (+0.712 and +0.108 ns), so this is the release's lane. The
comparisons ran as scripts in a scratch folder of the clone, which is not committed:

* The router read ``final.odb``, ran ``extract_parasitics -ext_model_file $rcx_rules`` and
  wrote a SPEF. Then it removed every fill shape (``odb::dbFill_destroy`` on each of
  ``[$block getFills]``), extracted again with the same rules and wrote a second SPEF. The
  first equals the views stage's ``tse_lane_slow.spef`` except for the last digit of 31
  values.
* openroad read the sign-off's own ``final.odb`` and ran the sign-off's extraction commands
  on it, with the fill and again after removing every fill shape.
* A short script summed, for each signal net, the run length of fill within 0.6 um of its
  Metal3 and Metal4 wires in ``final.def``, and read each chosen net's capacitance from the
  SPEF files.
* The router's timer read ``final.odb``, the corner's Liberty, the mode's constraints and
  one SPEF (read before and after the constraints, whose port delays count from the mean
  clock arrival). It timed with the router's own aims turned off, by the tables alone. On
  the sign-off's SPEF files it gave the sign-off's setup and hold slacks in functional mode,
  and its hold slacks in shift mode, to within 1 ps.

What the sign-off extracted
---------------------------

The sign-off's timing group exports the layout from ``build/tse_lane/final.def`` into
``layout/final.odb`` under its ``--out`` folder. Its ``layout/final.def`` still holds
``FILLS 162973``, exactly as the flow's does (49,473 shapes on Metal2, 29,644 on Metal3,
32,867 on Metal4, 44,695 on Metal5 and 6,294 on TopMetal1). Its script
``parasitics/slow_1p08V_125C.tcl`` reads that database, sets the via resistances, runs
``define_process_corner -ext_model_index 0`` and ``extract_parasitics`` with the kit's
``IHP_rcx_patterns.rules``, which is the same file as the flow's ``rcx_patterns.rules``,
and writes one SPEF. The three corner files share its body and differ only in ``*C_UNIT``
(1.12, 1.00 and 0.88 PF)::

   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

openroad's extraction of that database with the fill and without it gave the same SPEF
body, byte for byte, and that body is the sign-off's typical SPEF. The fill is therefore in
the layout that the sign-off extracts but not in its parasitics. The router's extraction
does count the fill, as grounded metal. It adds 29.9 pF to the lane's total of 512.4 pF,
and no net's coupling changes. The sign-off's nominal total is 495.9 pF.

Nets beside fill
----------------

Eight signal nets with the most fill beside their Metal3 and Metal4 wires, each with 2.5 ns
of setup slack or more, so none is among the spared wires of paths within 0.4 ns, and the
root net of the clk_srch tree. The sign-off's capacitance is the same with and without
fill. The slow column is its nominal value times 1.12.

.. list-table::
   :header-rows: 1
   :widths: 24 9 9 11 11 11 11 14

   * - Net
     - Metal3 and Metal4 wire (um)
     - Fill beside (um)
     - Sign-off, nominal (fF)
     - Sign-off, slow (fF)
     - Flow, with fill (fF)
     - Flow, without fill (fF)
     - Fill in the flow (%)
   * - ``net12678``
     - 1,853
     - 756
     - 330.5
     - 370.2
     - 387.9
     - 339.6
     - +14.2
   * - ``net12681``
     - 1,254
     - 578
     - 380.5
     - 426.2
     - 453.7
     - 390.4
     - +16.2
   * - ``net3789``
     - 836
     - 534
     - 243.8
     - 273.1
     - 288.6
     - 252.2
     - +14.5
   * - ``u_fill_writer.put_index[0]``
     - 393
     - 430
     - 38.5
     - 43.1
     - 58.8
     - 41.5
     - +41.7
   * - ``u_fill_writer.wr_data[25]``
     - 634
     - 347
     - 113.2
     - 126.8
     - 131.7
     - 115.8
     - +13.7
   * - ``net9542``
     - 738
     - 349
     - 383.4
     - 429.4
     - 427.6
     - 390.3
     - +9.6
   * - ``net15026``
     - 800
     - 341
     - 211.1
     - 236.4
     - 235.7
     - 213.1
     - +10.6
   * - ``_13778_``
     - 522
     - 336
     - 174.1
     - 195.0
     - 187.8
     - 177.0
     - +6.1
   * - ``clknet_0_clk_srch`` (clock)
     - 659
     - 571
     - 97.5
     - 109.2
     - 109.4
     - 92.3
     - +18.6

The fill run length counts both sides of a wire, so it can exceed the wire's length. The
fill adds 6% to 42% to these nets in the flow's extraction. Without fill, the two
extractors agree within 1% to 7% (the sign-off's is lower on every signal net here). Their
couplings differ more. For ``net12678`` the flow gives 205.5 fF of coupling with or without
fill and the sign-off 145.5 fF. This difference was not looked into.

Worst paths
-----------

Each SPEF was timed in both modes at the slow and fast corners. The flow's SPEF files were
also timed with their capacitance scaled as the sign-off scales its own (1.12 at the slow
corner and 0.88 at the fast one), which estimates what the fill would change in the
sign-off. Slacks in ns:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Check
     - Sign-off SPEF
     - Flow without fill
     - Flow with fill
     - Flow without fill, scaled
     - Flow with fill, scaled
     - Fill, scaled
   * - Setup, func, slow, clk_srch (``u_reader`` skid and read data)
     - +0.712
     - +0.728
     - +0.725
     - +0.719
     - +0.705
     - -0.014
   * - Setup, func, slow, clk_fill (``fill_out_data[3]`` scan input)
     - +0.743
     - +0.813
     - +0.772
     - +0.782
     - +0.735
     - -0.047
   * - Recovery, func, slow
     - +0.844
     - +0.969
     - +0.930
     - +0.884
     - +0.824
     - -0.060
   * - Hold, func, fast
     - +0.109
     - +0.110
     - +0.109
     - +0.108
     - +0.110
     - +0.002
   * - Hold, scan_shift, fast (the lane's hold figure)
     - +0.108
     - +0.108
     - +0.110
     - +0.103
     - +0.106
     - +0.003

The worst setup path of the lane (clk_srch) loses 3 ps to the fill at nominal capacitance
and 14 ps when scaled to the sign-off's slow corner, because the fill is kept away from the
wires of paths within 0.4 ns of setup. The fill also loads the clock tree. On the path to
``u_reader.read_data2[63]`` it moves the data 66 ps later and the capture clock 64 ps later.
The clk_fill and recovery paths lie outside the spared set and lose 47 and 60 ps, with more
than 0.7 ns left. Hold moves by 3 ps at most. It is 1 ps worse with fill in functional mode
at nominal capacitance, and 2 to 3 ps better in every other case. Taking the scaled figures, a sign-off that read the fill would find
about +0.698 ns of setup in the lane, and hold no lower than its +0.108 ns.

Result
------

The sign-off's extraction leaves the metal fill out, although the layout it reads holds
every fill shape. Its parasitics are those of the layout without fill. The flow's
extraction, and with it the hand-off SPEF files, the flat timing and the crosstalk
estimate, include the fill. On the lane's worst paths the difference is 14 ps of setup on
clk_srch and 47 to 60 ps on the clk_fill and recovery paths, which have more margin. Hold
differs by 3 ps or less.

Not checked
-----------

* The top was not run. Its sign-off uses the same extraction, so it very likely leaves out
  the top's own fill too, while the lanes' timing views, written from the flow's extraction,
  carry the lanes' fill. The size of the difference at the top is not known.
* The router counts fill as grounded metal. Real fill floats, which couples less, so its
  figures are an upper bound, not a measurement.
* The typical corner was not timed. In shift mode at the slow corner the router's timer
  reads the output path to ``fill_out_data[410]`` 0.165 ns worse than the sign-off does,
  so shift-mode setup (more than 12 ns in hand) is left out of the table.
* The sign-off's power and IR checks also use extracted parasitics. They were not run.
* Why the two extractors differ by up to 7% in capacitance, and more in coupling, without
  fill was not looked into.
