Run table
=========

One row per run that decided something. Slack in ps at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
20 ps of setup uncertainty; hold at the fast corner. Placement figures use estimated wires and ideal clocks.
``signoff.csv`` holds the figures that ``signoff run --record`` wrote in run signoff-12 (release 1.3, route-14).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - core area (um2)
     - record
   * - place-1
     - 637a552
     - placement
     - -604.3
     - -1,646,501
     - not run
     - not run
     - not run
     - 65,762
     - :doc:`place-1`
   * - place-2
     - 4868964
     - placement, global route
     - -916
     - not recorded
     - not run
     - 79,853
     - not run
     - 68,207
     - :doc:`place-2`
   * - place-3
     - f5a87c6
     - placement, clock tree, global route
     - -39.0 (placed); -295.6 (global route)
     - -159 (placed)
     - -172.4 (clock tree)
     - 0
     - not run
     - 69,440
     - :doc:`place-3`
   * - route-1
     - f5a87c6
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 1,592
     - 69,440
     - :doc:`route-1`
   * - place-4
     - 9eb9fc3
     - placement
     - +12.8
     - 0
     - not run
     - not run
     - not run
     - 71,320
     - :doc:`place-4`
   * - scan-1
     - b105e30
     - scan stitching (place-3 database)
     - not read
     - not read
     - not read
     - not run
     - not run
     - 69,440
     - :doc:`scan-1`
   * - route-2
     - (table window in the west, not kept)
     - detailed route
     - -108.0 (placed); -627.1 (global route)
     - -545 (placed)
     - +5.4 (clock tree)
     - 0
     - 0
     - 71,320
     - :doc:`route-2`
   * - timing-1
     - f5a87c6
     - sign-off timing subset on route-1
     - -226.5
     - not recorded
     - -175.2 (SS)
     - 0
     - 1,592
     - 69,440
     - :doc:`timing-1`
   * - signoff-1
     - dacbb21 (route-2 layout)
     - whole sign-off, stopped by memory after the slack check
     - -384.9
     - not recorded
     - -36.5 (FF)
     - 0
     - 0
     - 71,320
     - :doc:`signoff-1`
   * - route-3
     - c7d75f9 (RTL), bdc8d7b (flow)
     - finish, ECO on routed wires
     - -12.9 (placed); -67.1 (global route); -30.8 (after the ECO)
     - -293 (after the ECO)
     - +4.8 (after the ECO)
     - 0
     - 0
     - 71,320
     - :doc:`route-3`
   * - signoff-2
     - 830c754 (route-3 layout)
     - whole sign-off
     - -19.9
     - -168
     - met in every mode and corner
     - 0
     - 0
     - 71,320
     - :doc:`signoff-2`
   * - route-4
     - c7d75f9 (RTL), b3606e1 (flow)
     - finish, ECO on routed wires
     - +12.8 (placed); -104.5 (global route); -110.8 (after the ECO)
     - -2,420 (after the ECO)
     - +1.3 (after the ECO)
     - 0
     - 93
     - 71,320
     - :doc:`route-4`
   * - route-5
     - c7d75f9 (RTL), b40a7ff to 146f815 (flow)
     - global route, detailed route in four variants
     - -23.4 to -87.7 (global route, by variant)
     - -250 to -4,393 (global route)
     - -23.9 to +6.5 (global route)
     - 0
     - 0 (v4, detailed route)
     - 71,320
     - :doc:`route-5`
   * - clock-1
     - c7d75f9 (RTL), 354f582 (flow)
     - detailed route
     - 0.0 (clock tree); -203.6 (global route); -134.8 (detailed route, extracted)
     - -29,937 (global route)
     - -1.0 (detailed route, extracted)
     - 0
     - 50
     - 71,320
     - :doc:`clock-1`
   * - route-6
     - ea370bc (RTL), 146f815 to d865612 (flow)
     - finish (f12b), ECO on routed wires
     - +12.1 (placed, f11); -121.5 (global route, f12b); -43.5 (after the ECO, f12b)
     - -3,393 (after the ECO, f12b)
     - +1.6 (after the ECO, f12b)
     - 0
     - 0 (f12b)
     - 71,320
     - :doc:`route-6`
   * - grid-1
     - c7d75f9 (RTL), 5dafc91 (flow)
     - finish, ECO on routed wires; sign-off's ir check alone
     - +15.4 (placed); -95.0 (global route); -197.8 (after the ECO)
     - -4,638 (after the ECO)
     - +3.8 (after the ECO)
     - 0
     - 1,224
     - 71,320
     - :doc:`grid-1`
   * - route-7
     - ea370bc (RTL), d865612 and b648b15 (flow)
     - finish, ECO on routed wires
     - -82.3 (global route, f14); -42.3 (after the ECO, f14); -59.4 (after the ECO, f13)
     - -603 (after the ECO, f14)
     - +6.6 (after the ECO, f14)
     - 0
     - 0
     - 71,320
     - :doc:`route-7`
   * - timing-2
     - route-7 layout (f14), sign-off's slack, electrical and routing checks
     - sign-off subset
     - -13.2
     - -88.6
     - met in every mode and corner
     - 0
     - 0
     - 71,320
     - :doc:`timing-2`
   * - route-8
     - ea370bc (RTL), 84ae0ac to 529526f (flow)
     - finish, ECO on routed wires
     - -77.9 (global route, f17); -26.8 (after the ECO, f17)
     - -206 (after the ECO, f17)
     - +1.7 (after the ECO, f17)
     - 0
     - 0
     - 71,320
     - :doc:`route-8`
   * - signoff-3
     - route-8 layouts (f17, 529526f; f15, 84ae0ac), sign-off's checks in groups
     - sign-off subsets
     - -8.5
     - -55.7
     - met in every mode and corner
     - 0
     - 0
     - 71,320
     - :doc:`signoff-3`
   * - grid-2
     - ea370bc (RTL), ff9d3eb (flow)
     - finish, ECO on routed wires; sign-off's ir check alone
     - -105.3 (global route); -58.8 (after the ECO)
     - -1,120 (after the ECO)
     - +9.9 (after the ECO)
     - 7,323
     - 0
     - 71,320
     - :doc:`grid-2`
   * - views-1
     - route-8 layout (da3a7ec), hand-off views, view comparison, BIST
     - views, read-backs
     - +7.6 (flat, device inputs)
     - not recorded
     - +1.0 (flat, device inputs, FF)
     - 0
     - 0
     - 71,320
     - :doc:`views-1`
   * - bist-1
     - route-8 final netlist (da3a7ec)
     - March C- through the TAP, zero-delay
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 71,320
     - :doc:`bist-1`
   * - scan-2
     - b9b4395 (flow), d2f3876 (checks)
     - scan stitching, on a new placement and clock tree
     - +4.2 (clock tree)
     - 0 (clock tree)
     - +5.0 (clock tree)
     - not run
     - not run
     - 71,320
     - :doc:`scan-2`
   * - clock-2
     - ea370bc (RTL), 2971764 (flow)
     - global route, from route-8's placement
     - +1.3 (clock tree); -95.5 (global route)
     - -8,246 (global route)
     - +2.6 (global route)
     - 0
     - not run
     - 71,320
     - :doc:`clock-2`
   * - route-9
     - ea370bc (RTL), 52a437d (flow)
     - GDS (h6)
     - 0 (flow)
     - 0 (flow)
     - +4.6 (flow)
     - 0
     - 0 router markers
     - 71,320
     - :doc:`route-9`
   * - signoff-4
     - 529526f (f17), 93b4e32 (g1), 41cd7be (h5)
     - sign-off's clocks (f17), slack and electrical (g1, h5)
     - 0 (g1, h5)
     - 0 (g1, h5)
     - -1.9 (g1), -0.3 (h5)
     - 0
     - not run
     - 71,320
     - :doc:`signoff-4`
   * - views-2
     - route-9 layout (f57fe72), hand-off views, view comparison
     - views, read-backs
     - +5.9 (flat, fabric inputs)
     - not recorded
     - +3.7 (flat, scan inputs, FF)
     - 0
     - 0
     - 71,320
     - :doc:`views-2`
   * - bist-2
     - route-9 final netlist (f57fe72)
     - March C- through the TAP and the scan shift, zero-delay
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 71,320
     - :doc:`bist-2`
   * - signoff-5
     - f57fe72
     - whole sign-off from a clean clone (route-9, h10)
     - 0
     - 0
     - +4.9
     - 0
     - DRC and LVS pass
     - 71,320
     - :doc:`signoff-5`
   * - signoff-6
     - f57fe72
     - size, placement, routing and slack with ``--record``
     - 0
     - 0
     - +4.9
     - 0
     - not run
     - 71,320
     - :doc:`signoff-6`
   * - clock-3
     - 44a1666
     - ECO and finish on route-9's routed database
     - 0 (flow)
     - 0 (flow)
     - +5.2 (flow)
     - 0
     - 0 router markers
     - 71,320
     - :doc:`clock-3`
   * - views-3
     - 44a1666 layout (views from 2f2dbd8)
     - release layout, hand-off views, view comparison
     - 0.00 (flat, views' wires)
     - 0
     - +4.88 (flat, FF)
     - 0
     - 0
     - 71,320
     - :doc:`views-3`
   * - bist-3
     - 44a1666 final netlist
     - March C- through the TAP and the scan shift, zero-delay
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 71,320
     - :doc:`bist-3`
   * - signoff-7
     - 44a1666
     - release 1.0: ``make release`` from a clean clone, SIGNOFF PASS under the release bars
     - 0
     - 0
     - +5.0
     - 0
     - DRC and LVS pass
     - 71,320
     - :doc:`signoff-7`
   * - recovery-1
     - 44a1666 layout (scripts from 968ef5b)
     - release 1.0 counted: hold buffers by cause, sinks moved after the tree, insertion by tree level, power by
       class
     - 0
     - 0
     - +5.2 (flow)
     - 0
     - 0
     - 71,320
     - :doc:`recovery-1`
   * - clock-4
     - eb261bb
     - clock gates split and made ICGx2, macro clocks through taps, sinks kept after the tree, delay cells for hold;
       layout r2 to GDS
     - 0 (flow)
     - 0 (flow)
     - +5.2 (flow)
     - 0
     - 0 router markers
     - 71,320
     - :doc:`clock-4`
   * - views-4
     - eb261bb layout
     - layout r2: hand-off views, view comparison, BIST through the TAP
     - 0 (flow)
     - 0
     - +5.2 (flow)
     - 0
     - 0
     - 71,320
     - :doc:`views-4`
   * - signoff-8
     - eb261bb layout
     - release 1.1 candidate: record run, SIGNOFF PASS
     - 0
     - 0
     - +5.4
     - 0
     - DRC and LVS pass
     - 71,320
     - :doc:`signoff-8`
   * - drc-1
     - f683276 layout
     - sign-off's DRC alone with a second draw of windows
     - not timed
     - not timed
     - not timed
     - 0
     - DRC pass, 153 more windows (261 distinct with signoff-8's)
     - 71,320
     - :doc:`drc-1`
   * - signoff-9
     - f683276
     - release 1.1: ``make release`` from a clean clone, SIGNOFF PASS under the release bars; five further DRC draws
     - 0
     - 0
     - +5.4
     - 0
     - DRC and LVS pass; 463 of 765 windows in six draws
     - 71,320
     - :doc:`signoff-9`
   * - patch-1
     - 3daf0a8, 616e8c3
     - release 1.2: the RTL change patched into release 1.1's routed layout, 73 cells added and 24 removed
     - 0 (flow)
     - 0
     - +5.2 (flow)
     - 0
     - 0 router markers
     - 71,320
     - :doc:`patch-1`
   * - views-5
     - 616e8c3
     - hand-off views of the patched layout read back, views against flat timing, BIST through the TAP
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 71,320
     - :doc:`views-5`
   * - signoff-10
     - 616e8c3
     - release 1.2 record run: SIGNOFF PASS, 30 passed, lock and frozen judged
     - 0
     - 0
     - +5.4
     - 0
     - DRC and LVS pass
     - 71,320
     - :doc:`signoff-10`
   * - drc-2
     - 616e8c3
     - sign-off's DRC alone with seeds 2 to 8 on the patched layout
     - not timed
     - not timed
     - not timed
     - 0
     - DRC pass in eight draws; 179 of the 289 windows that hold the patch judged
     - 71,320
     - :doc:`drc-2`
   * - bench-1
     - 1ac9098 bench on 6801362 and bccfe24
     - four faults of release 1.2's RTL: each new test fails on the old RTL and passes on the mended one
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - :doc:`bench-1`
   * - route-10
     - 6283543
     - release 1.3 laid out again; sign-off's timing groups alone
     - -33.9
     - -268.6
     - +2.6
     - 0
     - 0 router markers
     - 71,320
     - :doc:`route-10`
   * - route-11
     - a1d186e
     - the fabric AW and mirror slices without clock gates; stopped at global route
     - -140.5 (tree stage)
     - -3,361 (tree stage)
     - not run
     - not run
     - not run
     - 71,320
     - :doc:`route-11`
   * - route-12
     - 7a7d26c
     - the hazard hit in the west zone's group; stopped in detailed routing
     - -57.5 (tree stage)
     - -3,048 (tree stage)
     - not run
     - not run
     - not run
     - 71,320
     - :doc:`route-12`
   * - route-13
     - 9120eef
     - release 1.3: the slices without clock gates and the hazard hit beside its readers; ECO with 29 markers left, a rip-up of the nets around them left about 40
     - 0.0 (sign-off's timing groups; flow 0.0)
     - 0
     - +4.2 (sign-off's timing groups; flow +1.7)
     - 0
     - 29 router markers after the ECO
     - 71,320
     - :doc:`route-13`
   * - route-14
     - f373c5d
     - release 1.3: whole next values in the ungated slices, the skew stage after the ECO; no router marker
     - 0.0 (flow)
     - 0
     - +4.1 (flow)
     - 0
     - 0 router markers
     - 71,320
     - :doc:`route-14`
   * - views-6
     - fe0182c
     - release 1.3: hand-off views of route-14 read back, views against flat timing, BIST through the TAP
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 71,320
     - :doc:`views-6`
   * - signoff-11
     - 33ab3ea
     - release 1.3 record run, ended with the session before its verdict: every group that reported passed, routing among them; constraint audits, clocks and the record had not reported
     - 0
     - 0
     - +1.6
     - 0
     - DRC and LVS pass
     - 71,320
     - :doc:`signoff-11`
   * - signoff-12
     - 0215401
     - release 1.3 record run: SIGNOFF PASS, 29 passed, figures written to signoff.csv
     - 0
     - 0
     - +1.6
     - 0
     - DRC (default draw) and LVS pass
     - 71,320
     - :doc:`signoff-12`
   * - drc-3
     - 0215401
     - release 1.3: DRC seeds 2 to 4 pass; 396 of 765 windows judged with the default draw
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in 396 windows
     - 71,320
     - :doc:`drc-3`
