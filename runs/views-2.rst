views-2: hand-off views of route-9 and the timing views against flat timing
===========================================================================

``make views`` and ``make compare-views`` ran on the final layout of route-9, which the flow of commit f57fe72
built again in a clean clone. The rebuild's final summary reads setup 0, hold +5.2 ps, 15,414 hold buffers and no
pin over the slew limit, the figures of layout h10. This is the first layout with the twelve handshake registers
off the chains (review row V1, run scan-2), so its views are the first whose valid and ready outputs carry no chain
data in shift.

Views and read-back
-------------------

All 20 views were written and each was read back in the tool that uses it. The two router sessions, one a corner,
and the STIL writer ran at four threads, and the SDC writes and read-backs at one. The target took 1,922 s.

.. code-block:: text

   read_view_gds: top cell fanon_wme, 509.382 x 145.530 um, 455739 of the DEF's 455739 instances (287133 fill, 23 macros), 2276 pin labels
   read_view_abstract: VDD 81 M9 shapes under 225 of 225 feed points
   read_view_abstract: VSS 80 M9 shapes under 225 of 225 feed points
   read_view_abstract: fanon_wme 509.382 x 145.53 um, 2274 signal pins: west 689 east 150 south 746 north 689
   read_view_parasitics: fanon_wme_slow.spef on 166717 nets, 234 unannotated drivers, 0 of them with loads
   read_view_netlist: build/flow/views/fanon_wme_final.v linked, 159704 instances, 0 of them fill and taps
   read_view_netlist: build/flow/views/fanon_wme_final_physical.v linked, 455739 instances, 296035 of them fill and taps
   read_view_stil: chains 16
   write_scan_stil: 16 chains of 2832 to 2836 flops, 16 lockup latches
   views: 20 views in build/flow/views, each read back

The fast corner's abstract and SPEF read back with the same counts, and each of the eight SDC files read onto the
final netlist with no warning but the kit's Liberty ones.

Timing views against flat timing
--------------------------------

``make compare-views`` timed every port flat on the views' extracted wires and through each timing view under a
top of one instance, at one thread, in 2,130 s. It passed with no flag. Worst slack of each group in ps, flat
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
     - 6.2 / 6.1
     - 68.4 / 60.8
     - 169.6 / 169.4
     - 18.5 / 15.8
   * - device outputs
     - 11
     - 119.8 / 118.9
     - 140.8 / 140.9
     - 216.8 / 216.1
     - 63.0 / 63.0
   * - fabric inputs
     - 11
     - 5.9 / 5.9
     - 68.6 / 62.4
     - 132.9 / 133.1
     - 25.8 / 23.1
   * - fabric outputs
     - 678
     - 56.4 / 55.7
     - 107.7 / 107.4
     - 161.3 / 160.8
     - 46.3 / 46.3
   * - mirror stream inputs
     - 1
     - 12.3 / 12.2
     - 58.3 / 52.5
     - 156.8 / 156.8
     - 25.7 / 22.3
   * - mirror stream outputs
     - 712
     - 59.7 / 59.1
     - 113.3 / 113.1
     - 209.8 / 209.2
     - 50.6 / 50.5
   * - acknowledgment inputs
     - 33
     - 59.7 / 59.9
     - 48.7 / 48.4
     - 220.9 / 220.9
     - 6.4 / 6.2
   * - register inputs
     - 65
     - 254.1 / 221.9
     - 96.9 / 64.8
     - 431.9 / 410.1
     - 31.1 / 9.3
   * - register outputs
     - 42
     - 341.4 / 340.8
     - 113.9 / 113.9
     - 483.1 / 482.6
     - 50.7 / 50.7
   * - ``regs_phase``
     - 1
     - 93.1 / 93.1
     - 107.2 / 107.2
     - 234.1 / 234.2
     - 33.3 / 33.2
   * - resets
     - 3
     - 371.9 / 695.1
     - untimed
     - 474.6 / 694.8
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
     - 68.4 / 68.5
     - 31.2 / 31.2
     - 220.4 / 220.5
     - 3.7 / 3.5
   * - scan outputs
     - 16
     - 136.8 / 136.1
     - 136.4 / 136.6
     - 270.5 / 269.9
     - 66.8 / 66.8

The report's lines at SS for the ports that it leaves out, and its verdict:

.. code-block:: text

   resets                       3       371.9     695.1  +323.2     untimed   untimed          setup bounded flat by set_max_delay, not compared
   scan_en                      1  held at 0 by the mode's case analysis, not compared
   compare_views: PASS no port reads better through the model than flat

Every port meets setup and hold flat at both corners. The worst are the fabric and device inputs in setup at SS
(5.9 and 6.2 ps) and the scan inputs in hold at FF (3.7 ps). Flat timing of the whole block on the same wires reads
0.00 ps of setup and 29.04 ps of hold at SS, and 36.37 and 3.74 ps at FF.

Of the 2,264 ports that both sides time (the 2,272 signal ports less the three resets, ``scan_en`` and the four
response outputs ``csr_bresp`` and ``csr_rresp``, which a tie cell holds at 0), setup agrees within 1 ps at 2,184
at SS and 2,198 at FF, and hold at 2,193 and 2,194. No port reads better through a view by more than 0.32 ps (hold
at ``scan_out[10]``, SS), so the TAP output flag of run views-1 is gone. The views read worse at the register
inputs, by 31.8 to 36.8 ps in setup and 32.0 to 40.0 ps in hold at SS and by 21.6 to 24.7 ps at FF, because flat
timing credits the clock path that they share with the reference register. The ready inputs
(``dev_bready``, ``mem_awready``, ``mem_wready``, ``mir_ready``) and ``tap_tms`` read 2.7 to 7.8 ps worse in hold
through the views, and ``tap_tms`` 13.7 ps worse in setup at SS.

Not run
-------

The hand-off checks' failing cases (``make check-handoff-cases``) were not run on these views, and no ATPG tool has
read the STIL. The comparison covers the ``func`` mode only. No whole sign-off result on this layout is recorded
here. The BIST record and the shift simulation of its final netlist are in run bist-2.
