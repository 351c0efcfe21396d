bist-3: memory BIST and scan shift on the final netlist of the release layout
============================================================================

``make bist-record`` and ``make scan-sim`` ran on ``build/flow/final.v`` of the layout that the flow of commit
44a1666 built in a clean clone for run signoff-7 (sha256 ``32915288db013594``, the layout of run views-3). It
differs from route-9's netlist (run bist-2) by one register's clock net (run clock-3). Both are zero-delay
simulations: the cells are modelled from the kit's Liberty functions and no delays are annotated.

Memory BIST
-----------

March C- ran on all 23 macros at core speed (``core_clk`` 680 ps, ``tck`` 20 ns), started and read through the TAP
by ``tb/bist/bist_record_tb.sv`` with the project's macro models. The netlist ran in two states from a random start
(seed 1), as in run bist-1. The run with the macros whole passed every macro, and the run with
``+macro_fault=all`` (bit 3 of the top word of every macro reads as 1) failed every macro. The two runs took
33 s together at four threads, while sign-off ran beside them.

.. code-block:: text

   bist: request updated at cycle 1717; macros enabled from cycle 6 to 2565 after it (2560 cycles); DONE read at the Capture-DR of cycle 3264 after it
   BIST RECORD PASS: every macro passes
   tap: cycle 5805 DR 26 bits, in 0x0, out 0x3fffffb, captured at cycle 4981, updated at cycle 5805
   registers: cycle 5826 STATUS 0x00000005 BIST_FAIL 0x7fffff
   BIST RECORD PASS: every macro fails with its stuck cell

The TAP sequence is the same as on the route-9 netlist (run bist-2), cycle for cycle. Cycles are ``core_clk``
cycles from the start of the simulation, and a status read is a 26-bit DR scan of BIST_STATUS.

.. list-table::
   :header-rows: 1

   * - cycle
     - operation
   * - 1158
     - IDCODE read, 0x1057a001
   * - 1166, 1178
     - register port CTRL = 0x0 (PORT_OPEN 0), STATUS 0x00000001
   * - 1511, 1717
     - IR BIST_CTRL (0x3), DR 1, updated at cycle 1717
   * - 2040
     - IR BIST_STATUS (0x4)
   * - 2981 to 4864
     - three status reads with ACK 0
   * - 5805
     - status read 0x3 (ACK and DONE, FAIL 0), captured at cycle 4981
   * - 5826
     - register port STATUS 0x00000005, BIST_FAIL 0x000000
   * - 6158, 6364
     - IR BIST_CTRL, DR 0
   * - 6687, 7628
     - IR BIST_STATUS, one status read with ACK 0

.. list-table:: Result per macro
   :header-rows: 1

   * - FAIL bits
     - instances
     - macro
     - enabled cycles, after the request
     - macros whole
     - stuck cell
   * - 0, 1
     - ``u_desc_table.u_low``, ``u_high``
     - fakeram_256x128
     - 2,560, cycles 6 to 2565
     - pass
     - FAIL
   * - 2
     - ``u_seq_table.u_psn``
     - fakeram7_256x32
     - 2,560, cycles 6 to 2565
     - pass
     - FAIL
   * - 3 to 6
     - ``u_cmpl_table.g_bank[0..1].g_half[0..1].u_rf``
     - fakeregfile_128x64
     - 1,280, cycles 6 to 2437
     - pass
     - FAIL
   * - 7 to 22
     - ``u_staging.g_bank[0..7].u_bank.u_low``, ``u_high``
     - fakeram7_64x256
     - 640, cycles 6 to 2373
     - pass
     - FAIL

Every macro was enabled 10 times for each word it holds, and none saw an unknown. The March takes 2,560 cycles,
the request reaches the first macro enable in 6 and the DONE read is captured 3,264 cycles after the request,
which the TAP's reads of about 940 cycles each bound. BIST_FAIL on the register port read the same flags as the TAP
in both runs (0x000000 and 0x7fffff).

Scan shift
----------

``make scan-sim FINAL_NETLIST=build/flow/final.v FINAL_DEF=build/flow/final.def`` shifted a random pattern (seed
1) through the 16 chains by the ``test_setup``, timing, lengths and polarities of the hand-off STIL of run views-3,
written from the same final database. The simulation ran in four states, in 23 s.

.. code-block:: text

   chain 7 length 2833 scan_out inverted: 131 bits compared, 0 wrong, 0 unknown, pass
   chain 15 length 2836 scan_out true: 128 bits compared, 0 wrong, 0 unknown, pass
   mem_awvalid: 1 in 0 and unknown in 0 of 2963 shift cycles, 0 in the launch cycle, pass
   SCAN SHIFT PASS: 16 chains, 2964 shift cycles of 10.0 ns after test_setup, 12 valid and ready outputs at 0

Every chain passed: 14 chains of 2,832 flops, chain 7 of 2,833 (its ``scan_out`` inverted) and chain 15 of 2,836. All
twelve valid and ready outputs read 0, never 1 or unknown, in the 2,963 shift cycles after the first and in the
launch cycle, as on route-9's (run bist-2).

Not run
-------

No simulation was annotated with delays, so this record shows the function of the BIST and the chains on the final
netlist and not their timing at 680 ps or 10 ns, which is sign-off's. The hand-off failing cases and an ATPG
run were not run on this netlist. Sign-off's own gate simulation of it is part of run signoff-7.
