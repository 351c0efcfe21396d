sizing-1: tracker entries against the 7.0 us round trip
======================================================

``TRACKER_ENTRIES`` is set from the workload run. The plan's arithmetic gives 10,371 cycles from a 4 KB write's
acceptance to its retirement (about 8 cycles to its first mirror beat, 64 beats, 10,294 cycles of round trip and
5 cycles to retire), so full rate needs 10,371 / 64 = 162.05, at least 163 entries. With eight tracker segments of
equal size the least count above that is 168.

The 4,096-cycle window of ``FIGURE beat_rate_pct`` cannot tell 160 entries from 168: with too few entries, intake
stalls for a short burst once per round trip, and the window that starts 256 cycles after the first B falls
between two such bursts. The workload run therefore also prints ``FIGURE beat_rate_round_trip_pct`` over 10,400
cycles, a whole round trip. Both builds used the RTL of commit cccada7 in Verilator with ``+period_ns=0.68``.

.. list-table::
   :header-rows: 1

   * - TRACKER_ENTRIES
     - beat_rate_pct (4,096 cycles)
     - beat_rate_round_trip_pct (10,400 cycles)
   * - 160
     - 100.0
     - 98.71
   * - 168
     - 100.0
     - 100.00

The 160-entry figure matches the plan's bound, 160 x 64 / 10,371 = 98.74%. ``TRACKER_ENTRIES`` stays at 168.

Cell count. The first full synthesis (commit c3dce64, 99,994 cells; commit cccada7, 103,785 cells) lies about 23 to
28% above the specification's estimate of 81,000 cells. Lowering the parameter from 168 to the bound of 163 would
save about 1,000 cells, and 64 entries (the bottom of the accepted range) would not hold full rate, so the count
is not moved toward the estimate. The corrected estimate of the block is about 104,000 synthesized cells at 168
entries. Cells by unit at commit c3dce64:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - staging (16 macros)
     - 35,824
     - 30,334
   * - tracker
     - 24,048
     - 4,555
   * - id_order
     - 11,441
     - 1,591
   * - device ingress
     - 5,875
     - 1,211
   * - intercept
     - 5,847
     - 1,121
   * - header builder
     - 4,217
     - 999
   * - CSR
     - 3,145
     - 458
   * - descriptor table (2 macros)
     - 3,128
     - 3,200
   * - fabric master
     - 2,310
     - 539
   * - completion table (4 macros)
     - 1,739
     - 1,372
   * - retire
     - 1,443
     - 229
   * - BIST controller
     - 268
     - 34
   * - PSN table (1 macro)
     - 266
     - 386
   * - duplicator
     - 231
     - 32
   * - top (TAP, divider, reset synchronizers)
     - 212
     - 34
