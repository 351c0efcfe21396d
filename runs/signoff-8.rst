signoff-8: record run of the release 1.1 candidate
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on the build of layout r2 (``make gds`` at commit eb261bb, run
clock-4) in the project, beside the locked files, so sign-off's lock check was judged. It took 6,250 s for
sign-off and then ran the project's own checks. The figures of record in ``runs/signoff.csv`` are the ones that
this run wrote. ``make views``, ``make compare-views`` and ``make bist-record`` ran beside it (run views-4).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 593 s
   PASS  slack        84 of 84 items passed, 2424 s
   PASS  drc          3 of 3 items passed, 4734 s
   PASS  clocks       44 of 44 items passed, 6247 s
   SIGNOFF PASS fanon_wme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check is not applicable in a run that writes the record. The own checks after the verdict passed:
floorplan, feed points, scan (16 chains of 2,832 to 2,836 flops, 0.141%, 16 lockup latches), the shift
simulation (2,964 shift cycles), SLVT (14.13%) and the four-state check.

.. list-table:: Sign-off figures, release 1.0 (signoff-7) and this run
   :header-rows: 1

   * - figure
     - release 1.0
     - signoff-8
   * - setup WNS, every mode and corner
     - 0
     - 0
   * - hold WNS
     - +4.9 ps (record), +5.0 ps (release run)
     - +5.4 ps (FF)
   * - clock-pin slew at TT, at most 60 ps
     - 38.6 ps
     - 35.4 ps
   * - port skew from the mean, at most 34 ps
     - 20.0 ps
     - 15.2 ps (SS)
   * - mean core_clk arrival at SS / TT / FF
     - not recorded by sign-off
     - 380.4 / 300.4 / 258.5 ps
   * - static drop, VDD / VSS, at most 2.4%
     - 2.27% / 2.33%
     - 2.26% / 2.33% (VSS at ``clkbuf_leaf_163_core_clk``)
   * - power at the workload, TT
     - 300.8 mW
     - 301.4 mW
   * - clock power
     - 29.6 mW
     - 32.0 mW
   * - standard-cell area
     - 28,020.8 um2
     - 26,963.4 um2
   * - placed cells
     - 159,702
     - 147,762
   * - wire length
     - 2,245,330 um
     - 2,213,918 um
   * - DRC
     - 153 of 765 windows, pass
     - 153 of 765 windows, pass

Power and area by class (``make power-classes`` on this run):

.. code-block:: text

   class             cells    cell_um2   macro_um2   power_mw   share
   macros               23        0.00    29181.26    210.866   70.0%
   clock tree         6911     1722.66        0.00     31.952   10.6%
   hold buffers      4564      314.62        0.00      0.407    0.1%
   other cells      471259    34143.24        0.00     58.196   19.3%
   total            482757    36180.52    29181.26    301.421  100.0%

Against release 1.0 (run recovery-1) the hold cells fell from 15,414 cells, 1,297 um2 and 1.82 mW to 4,564 cells,
315 um2 and 0.41 mW. The clock tree rose from 29.6 to 32.0 mW and from 1,691 to 1,723 um2: the 3,154 ICGx2 gates,
739 of them copies, draw more than the 2,415 ICGx1 and the 733 tree buffers that they replace. The total
rose by 0.6 mW. The goal of lower clock power was not reached.
