views-4: hand-off views of layout r2, timing views against flat timing, BIST through the TAP
============================================================================================

``make views``, ``make compare-views`` and ``make bist-record`` ran at four threads on the build of layout r2
(``make gds`` at commit eb261bb, run clock-4), while sign-off's record run (signoff-8) ran on the same machine.
Together they took 32 minutes.

Views and read-back
-------------------

All 20 views were written and each was read back in the tool that uses it.

.. code-block:: text

   read_view_gds: top cell fanon_wme, 509.382 x 145.530 um, 482757 of the DEF's 482757 instances (326070 fill, 23 macros), 2276 pin labels
   read_view_abstract: VDD 81 M9 shapes under 225 of 225 feed points
   read_view_abstract: VSS 80 M9 shapes under 225 of 225 feed points
   read_view_abstract: fanon_wme 509.382 x 145.53 um, 2274 signal pins: west 689 east 150 south 746 north 689
   read_view_parasitics: fanon_wme_slow.spef on 154800 nets, 234 unannotated drivers, 0 of them with loads
   read_view_netlist: build/flow/views/fanon_wme_final.v linked, 147785 instances, 0 of them fill and taps
   read_view_netlist: build/flow/views/fanon_wme_final_physical.v linked, 482757 instances, 334972 of them fill and taps
   read_view_stil: chains 16
   write_scan_stil: 16 chains of 2832 to 2836 flops, 16 lockup latches, into build/flow/views/fanon_wme.stil
   views: 20 views in build/flow/views, each read back

The final netlist has 147,785 instances against 159,702 at release 1.0, mostly the hold buffers that it no longer
needs.

Timing views against flat timing
--------------------------------

``make compare-views`` passed with no flag. Worst slack of each group in ps, flat and through the view:

.. code-block:: text

   corner slow
   group                    ports  setup flat     model    diff   hold flat     model    diff  flags
   device inputs              678        12.1      12.0    -0.1        49.8      49.5    -0.3  -
   fabric outputs             678        42.5      41.9    -0.6       126.5     126.6    +0.1  -
   mirror stream outputs      712        51.8      51.0    -0.8       134.2     134.1    -0.1  -
   register inputs             65       274.0     243.8   -30.2       107.6      78.4   -29.2  -
   scan inputs                 16        17.3      17.2    -0.2        57.7      57.5    -0.2  -
   corner fast
   device inputs              678       179.6     179.6    -0.0         6.2       6.2    -0.0  -
   fabric inputs               11       128.1     128.2    +0.1        24.4      21.8    -2.6  -
   register inputs             65       439.0     419.9   -19.1        37.4      18.1   -19.3  -
   scan inputs                 16       203.7     203.8    +0.2        18.6      18.5    -0.1  -
   compare_views: PASS no port reads better through the model than flat

No port reads better through a view than flat by more than 0.38 ps (hold at ``mem_wdata[358]``, SS). Of the 2,264
ports that both sides time, setup agrees within 1 ps at 2,159 at SS and 2,198 at FF, and hold at 2,194 at both. The
register inputs read 19 to 30 ps worse through the views, as at release 1.0. The reference registers' early and late
``core_clk`` arrivals are 353.9 and 410.5 ps at SS and 238.6 and 275.9 ps at FF. The views give ``core_clk``
a ``min_clock_tree_path`` of 208.4 ps and a ``max_clock_tree_path`` of 400.7 ps at SS (145.0 and 273.9 ps at FF):
the earliest sinks are now the macros' clock pins, which lead their writers by design.

BIST
----

``make bist-record`` ran March C- on all 23 macros of the final netlist through the TAP, zero-delay, seed 1. Every
macro passed clean (2,560 March cycles) and every macro failed with a stuck bit in its model.

Not run: the BIST and the shift simulation with delays, as before. The shift simulation of the final netlist runs
after sign-off in ``make signoff`` (run signoff-8).
