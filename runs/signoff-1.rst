signoff-1: first whole sign-off run, on the route-2 layout
=========================================================

``signoff run signoff/fanon_wme.toml -j 3`` on the layout of run route-2 (netlist of commit f1a7541, detailed route
with 0 violations, finished with fill and streamed for this run, no repair on routed wires), with the
configuration of commit dacbb21. The run was ended by the machine's out-of-memory killer after 65 minutes, while
three other jobs ran beside it, so the checks after ``slack`` (clocks, sdc, constrained, exceptions, routing, drc,
gatesim, mutants, goals, faults, record) gave no result and no report was written. The lines below are from its
log. It showed every class of violation that the later runs had to close, and it is not repeated.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - finding
   * - lock, size, design, grid, placement, equiv, lvs, coverage, bench, power, rtl, macros, parasitics, corners
     - pass
     -
   * - structure
     - fail, 3 of 6
     - six DLLx1 lockup latches and the constant ``csr_bresp`` and ``csr_rresp`` were not listed; ``scan_out[0]``
       had two drivers
   * - crossings
     - fail, 12 of 13
     - the reset entry for shift mode matched nothing, because the command does not search shift mode
   * - ir
     - error
     - the feed points were those of an earlier, smaller die and lay on no M9 strap
   * - electrical
     - open, 12 of 25
     - slew over the limit on 611 pins at SS, worst 2.306 ns against 0.32 ns, at ``u_hdr_build._3845_/A``
   * - slack
     - open, 66 of 84
     - setup -384.9 ps at SS (948 ends), hold -36.5 ps at FF (637 ends)

.. code-block:: text

   FAIL  structure    3 of 6 items passed, 114 s
   FAIL  crossings    12 of 13 items passed, 2510 s
   ERROR ir           0 of 2 items passed, 2805 s
           error drop/VDD: power.sources: ['M9', 71.37, 13.82] lies on no wire of VDD
   OPEN  electrical   12 of 25 items passed, 3876 s
           fail slew/func/SS: 611 pins over; worst u_hdr_build._3845_/A 2.306 ns (at most 0.32)
   OPEN  slack        66 of 84 items passed, 3900 s
           fail setup/func/SS: -0.38486 ns (at least 0), u_csr.hold_desc[64]$_DFFE_PP_/QN to
             u_csr.table_data[2][0]$_DFFE_PP_/D; 948 of 97587 endpoints miss
           fail output_setup/func/SS: -0.10678 ns (at least 0), u_csr.table_data[2][27]$_DFFE_PP_/QN to scan_out[4]
           fail hold/func/FF: -0.036476 ns (at least 0), u_tracker.g_segment[7].u_segment.g_entry[2].ack_borrow_q$_DFF_P_/QN
             to u_tracker.g_segment[7].u_segment.rack_qp_q[3][6]$_DFFE_PP_/SI; 637 of 97584 endpoints miss

What followed from it. The worst setup path is the register unit's table window placed beside the tables without
registered enables, which route-3 closes in the RTL. The lockup latches and the constant responses are now listed
under ``[[allow]]`` with their reasons, every ``scan_out`` gets a net of its own, the shift-mode reset crossing entry
is dropped, and the feed points are those of the current die. Slew and the remaining setup and hold are repaired on
routed wires in the ECO stage of route-3. Those changes are measured by run signoff-2.
