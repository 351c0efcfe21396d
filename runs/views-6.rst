views-6: hand-off views of release 1.3, timing views against flat timing, BIST through the TAP
===============================================================================================

``make views``, ``make compare-views`` and ``make bist-record`` ran on route-14's layout (commit fe0182c) at four
threads, beside sign-off's record run on the same machine. All 20 views were written from the one layout and each
was read back. Against release 1.2 (run views-5) the outline, the 2,274 signal pins and the 225 feed points of each
supply are unchanged. The GDS holds 468,869 instances (312,809 fill), the SPEF 154,154 nets, and the chains 2,831
to 2,835 flops.

.. code-block:: text

   write_scan_stil: 16 chains of 2831 to 2835 flops, 16 lockup latches, into build/flow/views/fanon_wme.stil
   read_view_gds: top cell fanon_wme, 509.382 x 145.530 um, 468869 of the DEF's 468869 instances (312809 fill, 23 macros), 2276 pin labels
   read_view_abstract: fanon_wme 509.382 x 145.53 um, 2274 signal pins: west 689 east 150 south 746 north 689
   read_view_parasitics: fanon_wme_slow.spef on 154154 nets, 204 unannotated drivers, 0 of them with loads
   check_view_registers: PASS build/flow/views/fanon_wme_synth.v has the final netlist's 45370 registers
   check_view_registers: PASS build/flow/views/fanon_wme_scan_stitch.v has the final netlist's 45386 registers and latches
   views: 20 views in build/flow/views, each read back
   compare_views: PASS no port reads better through the model than flat

The synthesized and stitched netlists among the views hold the final netlist's registers, so every view comes from
route-14's layout.

.. list-table:: Worst slack of each port group, flat timing and through the timing view (``compare.rpt``), ps
   :header-rows: 1

   * - Group
     - Setup SS, flat / view
     - Hold SS, flat / view
     - Setup FF, flat / view
     - Hold FF, flat / view
   * - device inputs
     - 25.4 / 25.4
     - 46.6 / 46.5
     - 184.4 / 184.4
     - 10.9 / 10.7
   * - fabric inputs
     - 2.9 / 2.9
     - 48.1 / 42.5
     - 104.0 / 104.2
     - 19.1 / 16.3
   * - mirror stream inputs
     - 24.6 / 24.2
     - 45.9 / 36.2
     - 185.2 / 185.1
     - 22.4 / 13.1
   * - register inputs
     - 226.2 / 202.1
     - 69.2 / 45.0
     - 416.4 / 400.1
     - 24.0 / 7.8
   * - scan inputs
     - 27.5 / 27.6
     - 87.9 / 87.8
     - 217.9 / 218.1
     - 29.0 / 28.8
   * - fabric outputs
     - 46.1 / 44.9
     - 121.4 / 121.5
     - 156.5 / 156.0
     - 51.7 / 51.6
   * - mirror stream outputs
     - 66.1 / 65.5
     - 145.8 / 145.6
     - 237.9 / 237.2
     - 65.6 / 65.7

No group reads better through the view than flat by more than 0.2 ps. The view is pessimistic on the register
inputs by up to 24 ps and on the ready inputs by up to 9.7 ps of hold, which a top that closes on the views keeps
in hand. The fabric inputs have 2.9 ps of setup at SS.

``make bist-record`` ran March C- on all 23 macros of the final netlist through the TAP, zero-delay, seed 1, with
IRQ_ENABLE bit 2 set: every macro passed whole and failed with a stuck cell (``+macro_fault=all``). IDCODE read
0x2057A001. The first macro enable came 6 cycles after the falling edge of ``tck`` in Update-DR of BIST_CTRL,
the March took 2,560 cycles, and ``csr_irq`` rose 2,574 cycles after the request, 9 after the last macro enable.

.. code-block:: text

   tap: cycle 1158 DR 32 bits, in 0x0, out 0x2057a001, captured at cycle 158, updated at cycle 1143
   bist: csr_irq rose at cycle 2574 after the request, 9 cycles after the last macro enable
   BIST RECORD PASS: every macro passes

The simulation has no delays, so it shows the function of the final netlist, not its timing.
