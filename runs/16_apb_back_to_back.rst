Run 16: APB transfers back to back, with a bus monitor in every run
===================================================================

Commits ``7602b07`` (APB lists) to ``eac2eba`` (fault patches), RTL unchanged. ``make
bench``, ``make assertions``, ``signoff run signoff/mancos_tse.toml --only design,bench
--out build/so_bench`` and ``make ci THREADS=2``, each held to two cores.

Question
--------

The top does not read ``apb_penable``: an access starts on ``apb_psel`` and ends with
``apb_pready``. A legal APB master may hold ``apb_psel`` high from the access phase in
which ``apb_pready`` is high straight into the next transfer's setup phase. The slave must
then take the next transfer once, and not start the finished one again. Until this run the
bench's master always left an idle cycle between transfers, so that case had not run.

What was added
--------------

The master can now hold ``apb_psel`` from one transfer into the next. A monitor samples the
bus before every pclk edge in every run, takes an answer only in an access phase, and
checks it against the master's oldest open transfer. The four named assertions are listed
in ``tb/README.rst``, and ``assertions.rpt`` now lists them beside the RTL's. The new run
``+test=apb_burst +seed=11`` takes the model's lists back to back: every register while
idle, reads after writes with PSLVERR answers between a write and its read-back, a window
programmed and started with configuration writes refused while it runs, and accesses while
``rst_n`` holds the search domain.

Results
-------

All twelve runs pass in the simulator and in the sign-off's Verilator build. The eleven
earlier runs print the same lines as before, apart from the two APB count lines that every
run now ends with. The new run simulates 35.3 us (0.05 s of Verilator). Its counts:

.. code-block:: text

   35324000 APB: 181 transfers issued, 181 answered, 0 dropped by presetn, 172 back to back
   35324000 APB: 55 answers with PSLVERR, up to 8 wait states, PSLVERR high in 305 cycles outside an answer

Wait states per answer in that run, from a copy of the bench that printed each one:

.. list-table::
   :header-rows: 1

   * - Wait states
     - Answers
     - Accesses
   * - 0
     - 20
     - ``ID`` and ``PARAM``
   * - 4, 5 and 6
     - 54, 102 and 1
     - every other access
   * - 8
     - 4
     - crossing accesses while ``rst_n`` is low

A stretch of the same trace, with most wait-state cycles left out, where PSLVERR answers fall
between a write of ``LANE_EN`` and its read-back. ``apb_psel`` never falls, and
``apb_pslverr`` stays high through the next setup phase and wait states, where the monitor
does not judge it:

.. code-block:: text

   11101000 psel 1 penable 1 paddr 010 pwrite 1 pready 1 pslverr 1 prdata 00000000
   11121000 psel 1 penable 0 paddr 00c pwrite 1 pready 0 pslverr 1 prdata 00000000
   11141000 psel 1 penable 1 paddr 00c pwrite 1 pready 0 pslverr 1 prdata 00000000
   11241000 psel 1 penable 1 paddr 00c pwrite 1 pready 1 pslverr 0 prdata 00000006
   11261000 psel 1 penable 0 paddr 000 pwrite 1 pready 0 pslverr 0 prdata 00000006
   11281000 psel 1 penable 1 paddr 000 pwrite 1 pready 1 pslverr 1 prdata 00000000
   11301000 psel 1 penable 0 paddr 00c pwrite 0 pready 0 pslverr 1 prdata 00000000
   11401000 psel 1 penable 1 paddr 00c pwrite 0 pready 1 pslverr 0 prdata 00000009

The design takes every transfer once. The back-to-back run also reaches the slave's wait
for the last handshake's acknowledge to fall before it raises a new request
(``rtl/tse_apb_regs.v`` line 116), which no run had reached before:

.. list-table::
   :header-rows: 1

   * - Sign-off check (top)
     - Run 14
     - Run 16
   * - bench
     - 11 of 11 runs
     - 12 of 12 runs
   * - coverage, branches
     - 390 of 393
     - 391 of 393
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

``make ci`` passed, 14 passed and 0 failed, in 1,336 s on two cores.

The checks fail on bad input
----------------------------

Each patch in ``tests/faults`` was applied in a scratch clone. With
``apb_write_twice.patch`` the master sends its first back-to-back write (``ID``, which
answers with PSLVERR) a second time without issuing it again. ``make bench`` then ends
``bench: 11 passed, 1 failed`` and ``make assertions`` fails, and the sign-off's bench check
fails the same run:

.. code-block:: text

   2021000 ERROR: APB write 0x000 answered, but the master's next open transfer is none
   35324000 APB: 181 transfers issued, 182 answered, 0 dropped by presetn, 173 back to back
   35324000 ERROR: APB transfers: 181 issued, 182 answered, 0 dropped by presetn, 0 open
   BENCH FAIL: 2 errors in test apb_burst
   FAIL  bench        16 of 17 items passed, 46 s

With ``apb_start_on_psel.patch`` the slave starts an access on ``apb_psel`` alone, so it
takes each transfer again in the cycle of its own ``apb_pready``. All twelve runs fail. In
``+test=apb_burst`` the replayed answers land in idle and setup phases, and where they close
the next transfer it reads the previous register's value (``STATUS`` returns ``LANE_EN``):

.. code-block:: text

   221000 ERROR: APB PREADY in the idle phase answers no open transfer
   341000 ERROR: APB PREADY in the setup phase answers no open transfer
   741000 ERROR: APB read 0x010: 0x0000000f, expected 0x00000000 under mask 0xffffffff
   BENCH FAIL: 21 errors in test apb_burst

Not checked
-----------

The bench's master holds ``apb_psel`` through whole lists and never mixes idle gaps of
random length into a burst. A transfer that starts in the pclk cycle in which ``presetn``
is released was not run back to back. The lock check was N/A in the work tree, where no
locked limits were at hand. The README's figures still name run 14.
