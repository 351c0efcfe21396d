route-4: port buffers, slew repaired last, ECO routing rounds
=============================================================

Netlist of commit c7d75f9 (the RTL of route-3), flow of commit b3606e1, every stage from the floorplan on eight
threads. It answers three findings of run signoff-2 on the route-3 layout: 657 ports met logic with no buffer,
401 pins were over the slew limit after the ECO, and the ECO's incremental route of the CI layout of commit
e23ffae had stopped at 1,005 router markers.

Changes. Placement buffers every switching port (794 inputs and 1,441 outputs, BUFx3). The route and ECO stages
repair slew with 15% of the limit kept in hand, and the ECO repairs slew once more after its timing repair. The
ECO routes a second time where markers remain and then, up to three times, takes the wires off the nets that the
markers name and routes them again from new guides. On the CI layout of e23ffae that took 1,005 markers to 72
with the second route and to 0 with one round on 144 nets; further plain routes had stayed between 59 and 148.

.. list-table:: Slack of each stage (setup at SS, hold over SS and FF, flow estimates, ps)
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - ends failing setup / hold
     - other
   * - placement
     - +12.8
     - 0
     - not timed
     - 0 / -
     - 
   * - clock tree
     - 0.0
     - 0
     - +5.0
     - 0 / 0
     - 16 chains, 0.14% apart, 16 lockup latches
   * - global route, after repair
     - -104.5
     - -3,336
     - -45.8
     - 185 / 802
     - no overflow
   * - detailed route
     - -104.0
     - -2,415
     - -21.9
     - 113 / 306
     - 0 violations, 15 minutes
   * - ECO
     - -110.8
     - -2,420
     - +1.3
     - 139 / 0
     - 11,312 nets routed again, 5,209 hold buffers; 93 markers and 2 wiring faults at the end

Result. Hold is met and placement setup is unchanged, but the layout is worse than route-3's in two ways, so it is
not the one signed off:

- On this more crowded layout the routing rounds did not converge: 939 markers after the second route, then 740,
  543 and 1,448 after rounds on 629, 532 and 1,115 nets, and 93 at the end. The ECO's 5,209 hold buffers for 306
  failing ends are most of what it routes again.
- The mirror stream outputs miss setup by up to 110.8 ps. ``mir_data`` is driven through the header builder's
  output mux, and the path now ends in a weak OAI22 driving 16 fF, a slew buffer and the new output buffer:

.. code-block:: text

     1   16.2  208.8  106.1  800.0 ^ u_hdr_build._3590_/Y (OAI22x1_ASAP7_75t_L)
     1   23.1  152.3  109.6  909.5 ^ load_slew205988/Y (BUFx2_ASAP7_75t_L)
     1    7.0   50.5   75.5  985.0 ^ output95595/Y (BUFx2_ASAP7_75t_L)
                50.7    2.0  987.1 ^ mir_data[229] (out)
                           -110.8   slack (VIOLATED)

The CI run of commit 7ca6f79 rebuilt this layout from a clean checkout and wrote a final netlist equal byte for
byte to this run's, and ``make equiv-final`` proved that netlist equal to the RTL (EQUIVALENT, exit 0).

Not done. The output buffers are placed by the placer, not held next to their pins, and no stage sizes the mux
drivers of the mirror stream for the new load. The ECO's hold margin of 5 ps was not lowered to cut its buffer
count. Sign-off has not run on this layout.
