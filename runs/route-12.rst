route-12: the hazard hit in the west zone's group, stopped after detailed routing
===================================================================================

The floorplan put the tracker's gathered hazard hit into the west zone's group (commit 7a7d26c), so that
global placement held it in that region. The region is the west zone with a stretch of the outer bands, because
the zone is short of rows, and the register was placed at (239.6, 3.8) um in the south band, 185 um east of the
intercept. Placement gave -71.3 ps on the same path (``u_tracker.hz_hit`` to ``u_intercept.ahead_id[0]``, through
the grant logic), and the tree stage -57.5 ps (TNS -3,048 ps). The run was stopped in detailed routing.

.. list-table:: The hazard hit's path at placement and at the tree stage
   :header-rows: 1

   * - Layout
     - Register at (um)
     - Placement (ps)
     - Tree stage (ps)
   * - route-11, left to its neighbours
     - (369.6, 3.0)
     - -140.9
     - -140.5
   * - route-12, west zone's group
     - (239.6, 3.8)
     - -71.3
     - -57.5
   * - trial, moved beside its readers after global placement
     - (104.4, 89.7) before legalization
     - -23.4 (worst of the design, on an intercept path)
     - +1.8 (worst of the design), TNS 0

The trial ran placement and the tree stage on route-12's floorplan in a build folder of its own. After global
placement the register moves to the middle of the cells that read it, through its inverters and buffers
(``flow/place.tcl``), and the tree stage then met setup everywhere. That step is in the next layout, route-13.
