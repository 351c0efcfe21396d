views-3: hand-off views of the release layout and the timing views against flat timing
======================================================================================

``make views``, ``make compare-views`` and ``make scan-sim`` ran on a copy of the build that ``make release`` made
from a clean clone of commit 44a1666 for run signoff-7, in a clean clone of commit 2f2dbd8 (the same flow, with
records added). The final summary of that build reads setup 0, hold +5.2 ps, 15,414 hold buffers and no pin over
the slew limit, and its final DEF is byte for byte that of run clock-3. The layout differs from route-9's (run
views-2) by the one register that the ECO moved to an equivalent clock net, and by the two nets that were routed
again for it.

Views and read-back
-------------------

All 20 views were written and each was read back in the tool that uses it. The two router sessions, one a corner,
ran at eight threads, and the SDC writes and read-backs at one. The target took 2,053 s while sign-off ran on the
same machine.

.. code-block:: text

   read_view_gds: top cell fanon_wme, 509.382 x 145.530 um, 455737 of the DEF's 455737 instances (287133 fill, 23 macros), 2276 pin labels
   read_view_abstract: VDD 81 M9 shapes under 225 of 225 feed points
   read_view_abstract: VSS 80 M9 shapes under 225 of 225 feed points
   read_view_abstract: fanon_wme 509.382 x 145.53 um, 2274 signal pins: west 689 east 150 south 746 north 689
   read_view_parasitics: fanon_wme_slow.spef on 166715 nets, 234 unannotated drivers, 0 of them with loads
   read_view_netlist: build/flow/views/fanon_wme_final.v linked, 159702 instances, 0 of them fill and taps
   read_view_netlist: build/flow/views/fanon_wme_final_physical.v linked, 455737 instances, 296035 of them fill and taps
   read_view_stil: chains 16
   write_scan_stil: 16 chains of 2832 to 2836 flops, 16 lockup latches, into build/flow/views/fanon_wme.stil
   views: 20 views in build/flow/views, each read back

The fast corner's abstract and SPEF read back with the same counts. Each of the eight SDC files read onto the
final netlist with no warning except the kit's Liberty ones.

Timing views against flat timing
--------------------------------

``make compare-views`` timed every port flat on the views' extracted wires and through each timing view under a
top of one instance, at one thread, in 212 s. It passed with no flag. Worst slack of each group in ps, flat
first and through the view second, as ``compare.rpt`` gives it:

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - device inputs
     - 678
     - 6.4 / 6.4
     - 69.0 / 61.3
     - 170.8 / 170.6
     - 19.7 / 17.0
   * - device outputs
     - 11
     - 117.7 / 116.7
     - 140.2 / 140.3
     - 216.7 / 216.0
     - 61.8 / 61.8
   * - fabric inputs
     - 11
     - 6.6 / 6.6
     - 69.7 / 63.6
     - 139.1 / 139.2
     - 27.4 / 24.8
   * - fabric outputs
     - 678
     - 56.0 / 55.6
     - 107.1 / 106.9
     - 162.6 / 162.1
     - 45.2 / 45.2
   * - mirror stream inputs
     - 1
     - 21.0 / 20.9
     - 51.1 / 45.4
     - 161.1 / 161.1
     - 21.7 / 18.2
   * - mirror stream outputs
     - 712
     - 60.2 / 59.6
     - 112.6 / 112.4
     - 209.2 / 208.6
     - 49.3 / 49.3
   * - acknowledgment inputs
     - 33
     - 60.3 / 60.5
     - 49.3 / 49.0
     - 222.4 / 222.5
     - 7.5 / 7.3
   * - register inputs
     - 65
     - 255.9 / 223.7
     - 97.5 / 65.4
     - 432.4 / 410.6
     - 30.6 / 8.8
   * - register outputs
     - 42
     - 339.6 / 339.0
     - 113.2 / 113.2
     - 482.5 / 482.0
     - 51.2 / 51.1
   * - ``regs_phase``
     - 1
     - 93.8 / 93.8
     - 107.8 / 107.8
     - 235.3 / 235.4
     - 34.5 / 34.3
   * - resets
     - 3
     - 372.1 / 695.1
     - untimed
     - 474.8 / 694.8
     - untimed
   * - TAP inputs
     - 2
     - 11564.7 / 11551.1
     - 50.8 / 48.9
     - 11777.8 / 11772.2
     - 15.4 / 15.2
   * - TAP outputs
     - 2
     - 1835.7 / 1835.2
     - 10112.4 / 10112.5
     - 1916.8 / 1916.3
     - 10047.5 / 10047.7
   * - scan inputs
     - 16
     - 69.1 / 69.2
     - 31.8 / 31.8
     - 221.7 / 221.8
     - 4.9 / 4.7
   * - scan outputs
     - 16
     - 135.3 / 134.6
     - 136.6 / 136.7
     - 268.5 / 267.9
     - 66.4 / 66.4

.. code-block:: text

   resets                       3       372.1     695.1  +323.0     untimed   untimed          setup bounded flat by set_max_delay, not compared
   scan_en                      1  held at 0 by the mode's case analysis, not compared
   compare_views: PASS no port reads better through the model than flat

Every port meets setup and hold flat at both corners. The worst cases are the device and fabric inputs in setup
at SS (6.4 and 6.6 ps) and the scan inputs in hold at FF (4.9 ps). Flat timing of the whole block on the same
wires reads 0.00 ps of setup and 29.06 ps of hold at SS, and 32.98 and 4.88 ps at FF.

Taken port by port from ``flat_*.tsv`` and ``model_*.tsv``, leaving out the resets and ``scan_en``, no port reads
better through a view than flat by more than 0.32 ps. The largest such reads are hold at ``scan_out[10]`` at SS
(0.318 ps) and at ``tap_tdo`` at FF (0.255 ps). As in run views-2, the views read worse at the register inputs, by
32.2 ps at SS and 21.8 ps at FF in the worst group figures. Flat timing credits the clock path that these inputs
share with the reference register.

Scan shift
----------

The shift simulation of the same final netlist with this STIL passed 16 chains (run bist-3).

Not run
-------

The hand-off checks' failing cases (``make check-handoff-cases``) were not run on these views. No ATPG tool has
read the STIL. The comparison covers the ``func`` mode only. The whole sign-off of this layout is run signoff-7.
