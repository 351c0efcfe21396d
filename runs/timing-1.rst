timing-1: sign-off timing on the first routed layout
====================================================

A run of the sign-off command's slack, clocks and electrical checks (``--only slack,clocks,electrical``) on the
finished database of route-1: netlist of commit ae31eae, flow of commit f5a87c6, with the extraction of the
command itself, every mode at SS, TT and FF. It is no whole sign-off run, and the layout still carried the
1,592 router violations of route-1, so it shows the classes of timing violation, not closing figures. The clocks
check had not finished when this record was written.

.. list-table::
   :header-rows: 1

   * - class
     - worst
     - count
     - where
   * - setup, func and capture, SS
     - -226.5 ps
     - 666 of 93,756 ends
     - descriptor table read result to the register unit's hold register across the die
   * - output setup, func and capture, SS
     - -40.8 ps
     - 3 ends
     - ``dev_bvalid``, ``mem_wdata``
   * - hold, every mode, SS / TT / FF
     - -175.2 / -122.0 / -98.2 ps
     - 899 / 1,834 / 3,677 ends
     - scan shift paths inside the register file wrappers (``SI`` pins); the clock tree of route-1 hung six register
       files on one leaf buffer, which route-2 replaced by a buffer a macro
   * - slew, every mode, SS
     - 2.32 ns against 0.32 ns
     - 1,303 pins
     - long nets from the header builder and the fabric master, left by the routed layout without repair

.. code-block:: text

   FAIL  electrical   12 of 25 items passed, 2098 s
   OPEN  slack        68 of 84 items passed, 2107 s

Next steps that follow from it: the register window beside the tables with a west-side register for its selects
(route-2 showed the routing gain), hold repair with a buffer per macro clock pin (route-2), and slew and setup
repair on the routed wires in the ECO stage, which has not run yet.
