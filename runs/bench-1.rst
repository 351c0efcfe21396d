bench-1: four RTL faults of release 1.2 and their tests
=======================================================

Release 1.2 (commit 6801362) was tested against the interface specification, the requirements and IEEE 1149.1.
Four faults of the RTL were found. Each has a test in an existing run of the testbench, since the bench holds the
twelve runs that sign-off allows, and each test was run on the RTL of release 1.2 and on the mended RTL of
release 1.3 (commits d957f37, 143e78a, 227bb53 and bccfe24), with the same bench (commit 1ac9098). The reference
model had the first fault too and was mended with it.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - Fault
     - Run
     - Line printed on the RTL of release 1.2
     - Mended RTL
   * - Remote offset counted from the base's bits 11:0
     - ``+test=windows``
     - ``model: mirror header of write 0: raddr 0x00000076fffff840 ... expected raddr 0x0000007700000040``
     - passes; base 0x1234_5800, writes to 0x1234_5040 and 0x1234_6100 land at remote base + 0x040 and + 0x1100
   * - Tracker stops one entry short with spaced writes
     - ``+test=ordering``
     - ``tracker fill, AW every 5 cycles with the fabric b held: 167 writes reached the fabric, expected 168``
       (the same 167 with AW gaps of 3 and 7 and with acknowledgments held; back-to-back AWs reached 168)
     - 168 in all five cases
   * - TAP update at the rising edge that leaves Update-DR
     - ``+test=bist``
     - ``test mode: dev_wready fell 14.75 core_clk cycles after the falling edge of tck in Update-DR, expected at
       the first core_clk edge``
     - within one cycle
   * -
     - ``+test=bist_irq``
     - ``timed bist run: csr_irq rose 2586.22 core_clk cycles after the falling edge of tck in Update-DR, allowed
       2574``
     - 2,572.22 cycles
   * - ENGINE_IDLE held low by W beats ahead of a refused AW
     - ``+test=bist``
     - ``port closed with two W beats waiting for their AW: STATUS 0x00000004, ENGINE_IDLE still 0 after 2008
       core_clk cycles``, then the BIST request refused
     - ENGINE_IDLE rises, the BIST runs and passes, and the two beats reach the fabric with their AW once the
       port is open

The tracker case depends on where the allocation pulses fall. Mirrored allocations come in pairs two cycles
apart, and on the old RTL the mirrored case with AWs five cycles apart reached 168 when it ran first, so the case
with the fabric B held runs first and stops at 167 on every run. The instruction register's update edge cannot be
seen at the pins, since Capture-DR comes at least two rising edges of ``tck`` after Update-IR, and has no test.

Sign-off's function checks on the mended RTL and the new bench: bench 16 of 16, coverage 99.66% of lines and
96.75% of branches, mutants 30 of 30 and 20 of 20 in control logic. The twelve runs take 33.2 s one after another
(29.9 s before the new tests), under the 40 s that sign-off asks for. A monitor bound to the top level, outside
the testbench, counted the port latencies over all twelve runs; every figure of the latency table in the interface
specification is the fewest of any write or access, and local writes reach the 12 cycles from device AW to
fabric AW, while mirrored writes take at least 16.

The mended RTL synthesizes to 118,325 cells (118,223 for release 1.2's RTL), and the synthesized netlist is
equivalent to the RTL.
