route-13: layout of release 1.3
===============================

The flow of commit 9120eef (the two slices without clock gates, the hazard hit moved beside its readers) ran from
the floorplan at 8 threads. Placement gave -23.4 ps on an intercept path with ideal clocks, and the tree stage met
setup with +1.8 ps. The first detailed route ended with no violation after 23 minutes. The ECO routed 1,280 nets
again and left 13 router markers, which its five rounds on the marker nets did not clear (13, 13, 55, 35, then 42),
and 29 after the timing hook. Its timing on the extracted wires:

.. list-table:: Flow figures at the end of the ECO (``reports/eco_summary.rpt``, ``eco_clock_groups.rpt``)
   :header-rows: 1

   * - Figure
     - route-13
     - route-10
   * - setup WNS / TNS at SS
     - 0.0 / 0.0 ps, no failing end
     - -33.0 / -379.1 ps on 28 ends (final)
   * - hold WNS at FF
     - +1.7 ps
     - +8.3 ps (final)
   * - hold cells
     - 4,294
     - 3,675
   * - mean ``core_clk`` arrival, SS / FF
     - 388.6 / 267.2 ps
     - not read
   * - port group farthest from its mean, SS
     - south, 32.2 ps (``u_tracker.rack_valid_pin``)
     - not read

The markers lay in the pin column on the west side of staging bank 3 (x 288 to 295 um, y 22 to 111 um), mostly
on M6. The router reported that its last calls no longer lowered the count. A closing stage was tried between the
ECO and the finish (``flow/eco_drc.tcl``, commit 0f2e549): it took the wires of every net with a pin of a standard
cell within 2 um of a marker (4 and 6 um in further rounds) and routed them again from new guides. Its first round
took 509 nets and ended after 20 minutes with about 40 markers, more than it started with; the second took 3,815
nets and was stopped. The stage left the flow again, so route-13 stands at the ECO with 29 markers, and the finish
stage has not run on it. The markers need room in that pin column, not a wider rip-up.

Sign-off's timing groups on route-13
------------------------------------

The finish stage wrote its database and then failed on the 29 markers, so its DEF was written once more from that
database, and sign-off's timing groups ran alone on it (``--only parasitics,slack,clocks,electrical``, own
``--out``):

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        84 of 84 items passed

.. list-table:: Worst slack by mode (ps), sign-off
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func, capture
     - 0.0
     - +23.5
     - +29.1
     - +4.2
   * - shift, tap
     - +318.0
     - +23.5
     - +477.5
     - +4.2

In shift sign-off timed ``scan_en`` to 48,447 SE pins and clock-gate test enables: hold +19.0 ps at the least
(FF, ``u_tracker.g_segment[7].u_segment.g_entry[7].bresp_q[0]``) and setup +4.22 ns (SS). The setup ends at 0.0 ps
are the lockup latches' D pins, which borrow time. The clocks check was not waited for.

Not run on this layout: the whole sign-off, the hand-off views and the BIST on the final netlist.
