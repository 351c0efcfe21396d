views-5: hand-off views of the patched layout, timing views against flat timing, BIST through the TAP
====================================================================================================

``make views``, ``make compare-views`` and ``make bist-record`` ran at four threads on the patched layout of release
1.2 (run patch-1, commit 616e8c3), while sign-off's record run (signoff-10) ran on the same machine. Together they
took 52 minutes.

All 20 views were written and each was read back. Against release 1.1 (run views-4) the outline, the 2,274 signal
pins and the 225 feed points of each supply are unchanged. The GDS holds 482,644 instances (325,908 fill), the SPEF
154,849 nets, and the chains 2,832 to 2,839 flops.

.. code-block:: text

   write_scan_stil: 16 chains of 2832 to 2839 flops, 16 lockup latches, into build/flow/views/fanon_wme.stil
   read_view_gds: top cell fanon_wme, 509.382 x 145.530 um, 482644 of the DEF's 482644 instances (325908 fill, 23 macros), 2276 pin labels
   read_view_abstract: fanon_wme 509.382 x 145.53 um, 2274 signal pins: west 689 east 150 south 746 north 689
   read_view_parasitics: fanon_wme_slow.spef on 154849 nets, 234 unannotated drivers, 0 of them with loads
   views: 20 views in build/flow/views, each read back
   compare_views: PASS no port reads better through the model than flat

Of the port groups that views-4 lists, the largest change of a worst slack is at the scan inputs, setup at SS, from
17.3 to 14.2 ps flat; the others moved by 1.6 ps at most. The register inputs, the group nearest the patch, read
273.9 ps flat and 244.2 ps through the view at SS (274.0 and 243.8 at views-4). No group's worst port reads better
through the view than flat by more than 0.2 ps.

``make bist-record`` ran March C- on all 23 macros of the patched final netlist through the TAP, zero-delay, seed 1,
with IRQ_ENABLE bit 2 set: every macro passed whole and failed with a stuck cell. IDCODE read 0x2057A001.
``csr_irq`` rose 2,573 cycles after the request, 8 cycles after the last macro enable, IRQ_STATUS read 0x4, and the
W1C of bit 2 cleared it and ``csr_irq``.

.. code-block:: text

   tap: cycle 1158 DR 32 bits, in 0x0, out 0x2057a001, captured at cycle 158, updated at cycle 1158
   registers: cycle 5814 IRQ_STATUS 0x00000004, csr_irq 1
   registers: cycle 5844 IRQ_STATUS = 0x4 (clear BIST_END), then IRQ_STATUS 0x00000000, csr_irq 0
   bist: csr_irq rose at cycle 2573 after the request, 8 cycles after the last macro enable
   BIST RECORD PASS: every macro passes

The simulation has no delays, so it shows the function of the patched netlist, not its timing.
