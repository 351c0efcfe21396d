route-2: clean macro pin edges, the table window beside the tables, hold at the tree
=====================================================================================

Netlist synthesized from the RTL of commit f1a7541 (115,265 cells, 45,192 registers), flow of this change. Die
509.4 x 145.5 um at 56.98% starting utilization. Detailed routing ended with no violation after 4.5 minutes on
six threads, against 1,592 after 19 minutes in route-1. The comparisons of single changes below were made on the
netlist of commit d9543d1 (111,212 cells) as the work went on.

Register file pins
------------------

The 363 markers at one register file in route-1 came from vias, not from the grid. That file's pin edge lay
0.008 um outside an M5 track, so the router dropped VIA45 onto the pin column, and the via's M4 enclosure
(0.023 um each side) reached 0.031 um into the macro: 0.069 um from the file's M4 obstruction, which as a wide
shape wants 0.072, and 0.017 um from the file's own supply rails, which start 0.048 um in (corner spacing 0.04).
The other three files happened to have no track over their pins. The floorplan now puts the first M5 track
0.020 um outside every macro's pin edge and closes the next one inside with an M5 obstruction as wide as a
wire, since in the crowded register file channel the router still used that track (84 markers at one file
without it). On the larger die an M5 strap of the core grid crossed two pin edges, so each pin edge is also
kept 0.15 um from the straps. The upper and lower bank macros now stand 0.096 um apart: abutting, the lowest
pins of the upper macro were 0.048 um from the obstruction of the lower one (one marker in each of the eight
columns), and 0.048 um apart the two obstructions broke spacing with each other. ``check_floorplan.py`` has a
``macro_pin_edges`` check, which fails on the placed DEF of place-3.

Hold at the tree
----------------

After the tree, six register file clock pins and their wires hung on one leaf net driven by a BUFx6f (160 fF,
167 ps of slew), and the registers below it came 150 to 290 ps late, which left 3,310 ends failing hold by up to
172 ps after 9,074 hold buffers. The fakeram clock pins take 25 fF each. With one macro to a tree net, hold still
failed on the new netlist where a register file sat on a BUFx4 net (-92 ps), so each macro now gets a BUFx4 of
its own beside its clock pins. Hold repair then converges (+5.4 ps, no end failing), with 20,801 hold buffers
(3.1% of cell area), most of them on scan shift paths. In a run of the same netlist with the bank macros 0.048 um
apart, hold on the ``dev_wdata`` and CSR inputs stayed at -82 ps at the slow corner (1,753 ends): these inputs
are timed from the mean register clock arrival, the registers behind them came 69 ps later, and a hold buffer
there would break the port's setup budget.

South band
----------

The route guides of the south band between x = 250 and 400 um, sorted by the register that drives each net,
showed the register access to the tables as the largest single load: the descriptor table's 256-bit read
register and the CSR's 256-bit table data on their way between the west zone and the east strip, 26% of the
band's wire. The CSR's window on the tables (``hold_desc``, ``hold_psn``, ``table_data``) and the gates that
serve it now sit in the west zone, so a 32-bit word crosses the die in their place.

.. list-table:: Global route, netlist of d9543d1, before (run4) and after (run6)
   :header-rows: 1

   * - figure
     - before
     - after
   * - guide length in the band, gcells
     - 459,570
     - 393,651
   * - share of the die over what detailed routing can fill
     - 41%
     - 35%
   * - worst gcell
     - 151%
     - 134%
   * - tracks over 115%
     - 24,469
     - 8,300
   * - wire length
     - 2.81 m
     - 2.61 m
   * - detailed routing, violations after the first three passes
     - 282,969, 136,968, 58,417 (stopped)
     - 32,313, 17,610, 13,637 (8 at the end)

Tried and dropped: a global routing adjustment of 0.25 on every layer overflowed by 94,000 tracks; the two ends of
the table buses in boxes at the height of the staging row's middle, so that the buses would cross over the banks,
overflowed by 6,009 and 21,980 tracks, because only M6 runs across over the macros.

.. list-table:: Stages of this run (setup at the slow corner, hold over both corners)
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - other
   * - placement
     - -108.0
     - -545
     - not run
     - all floorplan checks pass, 756 cells outside their regions
   * - clock tree
     - -106.3
     - -2,828
     - +5.4
     - 0 hold ends failing
   * - global route
     - -627.1
     - -154,401
     - -62.3
     - no overflow, 34% over 100%, worst 140% at (379.6, 33.1) um
   * - detailed route
     - not read
     - not read
     - not read
     - 0 violations, 2.19 m of wire, 2.04 M vias

Decision. The pin-edge and hold changes are kept in the flow. The table window beside the tables is not kept:
it cost 120 ps of placed setup against place-4 (+12.0 ps placed with the pin and hold changes alone, run p11 on
the same netlist, hold after the tree -77.5 ps on 2,054 ends there), and the placement target weighs more until the
window's selects get a register at the west end in the RTL. Without the window the detailed route of this
netlist is not expected to converge (it stopped at 58,417 violations after three passes on the netlist of
d9543d1), so routing stays open.

Open points. The table window costs setup: the CSR's ``core_state`` drives the window's selects across the die
(-106 ps at the tree, against -68 ps with the window in the east); a register for those selects on the west side
belongs in the RTL. Setup at global route is worse than at the tree, from small repair drivers on detoured nets
of the staging read collection, and no stage repairs timing between global route and the ECO after routing.
The floorplan section of the plan still describes abutting bank macros and the CSR wholly in the east strip.
The constraints pick the TAP's ``test_mode`` register by cell now, since a tie cell split off by repair took its
name and the constraints stopped the clock tree stage. Timing on the routed wires was not read.
