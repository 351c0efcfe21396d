route-11: the slices without clock gates, stopped at global route
=================================================================

The layout of route-10 was built again with the fabric AW slice and the mirror stream slice left without clock
gates by synthesis (commit a1d186e, 119,175 cells). The ready paths of both slices no longer appeared among the
worst, but the tree stage reported setup -140.5 ps (TNS -3,361 ps), all of it on one register:

.. code-block:: text

   Startpoint: u_tracker.hz_hit$_DFF_P_
   Endpoint: u_intercept.ahead_id[3]$_DFF_P_
     441.6 v u_tracker.hz_hit$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     ... 16 repeaters ...
     913.2 ^ u_intercept._08574_/Y (AND3x2_ASAP7_75t_SL)
     ... 7 gates ...
    1095.0 v u_intercept.ahead_id[3]$_DFF_P_/D
    -140.5   slack (VIOLATED)

The register that gathers the eight segments' hazard hits was placed at (369.6, 3.0) um, in the east part of the
south band, and the intercept's register that reads it at (54.2, 118.0) um. The register belongs to no unit zone:
it is a tracker cell outside the segments, and joins the group of most of its neighbours. Placement already gave
-140.9 ps on this path. In route-10 the same path missed by 6.9 ps at sign-off, with the register placed 28 um
further west, so the added cells of the two slices only moved a placement that was already marginal.

The segments register their own hits, so those eight wires have the whole cycle to reach the gathering register,
while its output passes eight gates of the intercept in the same cycle. The run was stopped at global route, and
the floorplan puts the register in the west zone beside the intercept (``tracker_west_pattern`` in
``flow/settings.tcl``, commit 7a7d26c). The next layout is route-12.
