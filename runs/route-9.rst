route-9: routed-timing repair in the ECO, test signals free in repair
=====================================================================

Netlist of the registered ports (commit ea370bc). Two causes of the open items of run signoff-3 were found on the
route-8 layout (f17), and the layouts below were built to remove them.

The ECO's plain steps ended at -26.8 ps on 12 ends and added 1,874 hold buffers for 20 failing ends. The router's
own repair of routed timing (``tools/hooks/eco_repair.tcl``) repairs, routes and extracts in rounds and takes back a
round that loses. On f17's routed database it took setup from -46.1 ps to 0 and hold from -5.8 to +0.4 ps in one
round, with 19 hold buffers and 0 router markers, in 90 s at four threads (layout g1).

Sign-off's slack and electrical checks on g1 then read:

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 18 pins over; worst load_slew188532/A 0.4107 ns (at most 0.32),
                      u_staging._58972_/A 0.4091 ns (at most 0.32)
   OPEN  slack        fail hold/func/FF: -0.001858 ns (at least 0), u_tracker.g_segment[0].u_segment.rack_qp_q[2][6]
                      to u_tracker.g_segment[0].u_segment.g_entry[10].psn_q[5]$_DFFE_PP_/SI; 15 of 97998 endpoints
   figures: period_ns=0.68 setup_slack_ns=0 hold_slack_ns=-0.001858

Setup met at sign-off for the first time on this netlist. Thirteen of the 18 slew pins lie on the nets that carry
``~test_mode`` to the registered ports, which start at an INVx2 with 11 loads, and five are SE pins. Every mode
holds the TAP's ``test_mode`` register by case analysis, so repair took those nets for constants and left them, while
sign-off holds every pin to the limit. Hold at FF on scan inputs read 2.2 ps worse at sign-off than in the flow.

Changes
-------

- Repair and the stage reports free ``test_mode`` as well as ``scan_en`` (``flow/repair.tcl``), and each stage's
  summary counts the pins over the slew limit with both free.
- The hook keeps 4 ps of hold in hand.
- The ECO's plain steps repair slew and load alone with the test signals free, and route what they touch; the hook
  then repairs timing on the result. Without the hook the plain steps do the whole repair as before.
- The global route stage repairs slew and load again after its hold repair.
- The twelve handshake registers stay off the chains (run scan-2).

Layouts
-------

.. list-table:: Flow figures at SS (setup) and over SS and FF (hold), ps
   :header-rows: 1

   * - layout
     - change
     - global route
     - after the ECO
     - hold buffers
     - slew pins, test signals free
   * - f17 (route-8)
     - plain ECO steps
     - -77.9 / -1.2
     - -26.8 on 12 ends / +1.7
     - 13,355
     - not counted
   * - g1
     - f17's route, hook
     - as f17
     - 0 / +0.4
     - 11,500
     - not counted
   * - g2
     - hook with the test signals free
     - as f17
     - -46.5 on 33 ends / +4.0
     - 11,622
     - 0
   * - g3
     - hook, 4 ps of hold
     - as f17
     - 0 / +3.9
     - 11,616
     - 32
   * - h1
     - whole flow, test signals free in repair, scan-2
     - -72.3 on 598 ends / -40.6 on 476 ends
     - 0 / +3.9
     - 13,155
     - 6
   * - h2
     - h1's route, plain limit repair after the hook
     - as h1
     - -73.8 on 50 ends / +3.9
     - 13,155
     - 4
   * - h5
     - h1's route, plain limit repair before the hook
     - as h1
     - -2.5 on 1 end / +4.2
     - 13,157
     - 0
   * - h3
     - whole flow with the macro clock rule of run clock-2
     - -141.8 on 419 ends / +5.3
     - -70.7 on 252 ends / +4.1
     - 5,832
     - 2
   * - h6
     - h1's placement and tree, slew repaired after hold at global route
     - -46.8 on 443 ends / +4.1
     - 0 / +4.6
     - 13,066
     - 0
   * - h7
     - whole flow with the row-end straps of run grid-2
     - -93.8 on 683 ends / -26.6 on 408 ends
     - -65.3 on 145 ends / +5.1
     - 15,412
     - 1
   * - h8
     - h7's route; the hook routes for any gain, the ECO keeps 6% of tracks free
     - as h7
     - 0 / +5.5
     - 15,412
     - 1 (8.6 ps over)
   * - h9
     - h7's route; one more plain and hook pass where a pin stays over
     - as h7
     - 0 / +5.5
     - 15,412
     - 1 (6.9 ps over)
   * - h10
     - h9 with 30% of slew in hand in the plain steps
     - as h7
     - 0 / +5.2
     - 15,414
     - 0

With the test signals free for the whole repair (g2), the hook reads paths through the test logic that no mode
times (-1,458 ps), finds the clock out of reach and leaves the real misses alone. A repair of limits after the hook
(h2) rerouted 494 nets and cost 73.8 ps that nothing took back; before the hook (h5, h6) the hook takes it back.

On h1 the global route stage's hold buffers and sizing left 102 pins over the slew limit, and a clock buffer whose
stage took 112 ps at SS (``clkbuf_8_27__f_core_clk``, 24 fF) clocked the tracker's ``ack_borrow_q`` registers
123 ps after their launching registers, so 476 ends missed hold at global route. A repair of slew and load after
the hold repair (h6) removed both: hold met at global route and no hold buffer was added after it.

The macro clock rule of run clock-2 was carried through detailed routing and the ECO on h3. It cut the tree
stage's hold buffers from 10,729 to 3,731, but global route ended 95 ps worse in setup than on h6, the router left
171 markers for the ECO, and the hook stopped at -70.7 ps since the miss was too far for new wires to pay. The rule
is therefore not in the flow, and review row V2 stays open.

The row-end straps of run grid-2 changed the placement from the power grid on. On h7 the hook stopped after one
round at -65.3 ps, since setup was too far from its target for new wires to pay, and it priced the global route's
15% of free horizontal tracks at 19.6 ps of slack within its reach. With rounds for any gain and 6% of the tracks
kept free in the ECO (h8, both changes together) it ended at setup 0 and hold +5.5 ps. One pin of a buffer chain on
a test signal's net stayed over the slew limit by 8.6 ps, and a second pass of the plain steps at 20% of margin moved
the miss to the next buffer of the chain (h9), so the plain steps keep 30% in hand.

h6 was the layout of this run before the grid changed: the flow reported setup 0, hold +4.6 ps, no pin over the
slew limit with the test signals free, the worst clock pin slew 50.4 ps at SS (84.1 ps on f17), 0 router markers
and 13,066 hold buffers, none of them added after global route.

h10 is the layout of this run and of the flow at its commit: setup 0, hold +5.2 ps, no pin over the slew limit with
the test signals free, the worst clock pin slew 65.5 ps at SS, 0 router markers, and 15,414 hold buffers, two of
them added by the ECO. The drop estimate on its final database (``make ir-estimate`` with ``FLOW_IR_STAGE=final``
on h8, the same placement and tree) reads 2.28% on VDD at a register file and 2.31% on VSS at a clock buffer. The
whole flow from the floorplan takes 11 to 15 minutes at eight threads.

After sign-off found one clock pin over the slew limit at TT on h10 (run signoff-5), the router's repair of a
routed tree, asked for 50 ps at SS ahead of the hook, changed 2,977 clock cells and connections and took the round
back, since hold worsened (-9.7 to -16.6 ps in its own reading) and the slew stayed at 65.7 ps (h11). No change was
kept.

Sign-off ran its slack and electrical checks on g1 and h5 (run signoff-4) and the whole run on h10 rebuilt from a
clean clone (run signoff-5).
