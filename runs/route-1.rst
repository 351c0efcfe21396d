route-1: first detailed route
=============================

Netlist of commit ae31eae, flow of commit f5a87c6 (the database of place-3), clock tree and global route as in
place-3. Detailed routing on M2 to M7 with six threads took 19 minutes of wall time and 5.3 GB, and stopped at
1,592 violations after its optimization passes (26,598 after the first pass, then 5,828, 4,657, 2,245, 1,569 and
1,592). No antenna rule applies in this kit.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1592.
   [INFO DRT-0267] cpu time = 01:20:08, elapsed time = 00:19:18, memory = 5299.26 (MB)

The violations by kind and place, from the router's report:

.. list-table::
   :header-rows: 1

   * - kind
     - layer
     - count
   * - end-of-line keep-out, signal to signal
     - M4, M6, M2
     - 422
   * - short, signal to signal
     - M6, M4, M2
     - 262
   * - spacing, signal to a cell or to the grid
     - M4
     - 208
   * - end-of-line spacing
     - M4, M6, M2
     - 261
   * - corner spacing, signal to the grid
     - M4
     - 48

About 1,070 of them lie in the south band between x = 250 and 400 um, where the global route had warned of a
demand of up to 136% of what detailed routing can fill: the read collection chain, the tracker's south slices
and the buses from the west zone meet there. About 370 lie at the pins of the four completion register files
near x = 100 um, y = 100 to 150 um, where the macros' M4 pins sit next to M4 grid straps.

Diagnosis and next steps: the south band needs less demand or more room (a lower cell density there, or the
tracker slices moved away from the read chain), and the register files' pin edge needs a clear M4 track next to
each pin (the grid strap moved off the pin column, or a halo on the pin side). Timing was not read on the routed
database, and no ECO was run.
