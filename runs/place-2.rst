place-2: zones with placement regions at 57% and a global route
================================================================

Commit 4868964, netlist of commit c3dce64 (99,994 cells). The floorplan sized each zone from its units'
synthesized area and held each unit group in a placement region during global placement. The outline follows
the plan's measure: the scan netlist's cells and taps are 56.88% of the core less the macros, on a die of
488.6 x 139.6 um (ratio 3.500). Macro origins are snapped so that every signal pin lies on its layer's track
(0 of 23 macros off track, against 20 before).

Placed density per region was 63 to 68% of the rows at the floorplan and 75 to 83% after repair, and every unit
sat in its zone. Placed setup WNS at SS was -916 ps; the worst paths ran across the die and back in one cycle
(register access to the descriptor table, reset distribution, hazard result), so they went back to the RTL.

A global route on this placement (the clock tree stage replaced by a copy of the placed database, for a
congestion check only) overflowed by 79,853 tracks. The nets crossing x = 300 um, read from the route guides:

.. list-table::
   :header-rows: 1

   * - nets crossing x = 300 um
     - count
   * - staging read collection and write broadcast
     - about 2,680
   * - tracker
     - 750
   * - register access to the descriptor table
     - 531
   * - other
     - about 155

About 3,600 horizontal tracks cross the middle, and only M6 runs horizontally over the macros. The read
collection was one combinational OR of all eight banks, and synthesis grouped the banks freely, so each bit
crossed the middle three to four times. The fix was a registered chain from east to west, one register per bank
pair (commit ae31eae), which cut the nets
across the middle boundary from 2,698 to 1,143 in the netlist.

Static drop estimate at placement (R7), with the lock's macro powers and activity 0.15:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - first grid (place-1)
     - 5.24%
     - 5.68%
   * - M8 straps across the height at 10 um
     - 4.05%
     - 2.59%
   * - M8 at 6 um, VSS at the west bump column, edge straps
     - 1.99%
     - 2.17%

The limit is 2.4% at the workload's power. The margin of about 0.2% on VSS rests on an estimate at placement;
sign-off's ir check on the routed layout decides. Not run: clock tree, detailed routing, hold.
