place-1: first placement of the full netlist
============================================

The first synthesis gave 107,503 cells and 37,761 registers at ``TRACKER_ENTRIES`` = 168, against the plan's
estimate of 81,000. The floorplan stage sized the core to 485.2 x 135.5 um (die 489.5 x 139.9 um, ratio 3.50) at
56.85% utilization of the area left by the macros, counting scan flops and taps. Placement then missed timing
by far and packed the west and east zones.

.. code-block:: text

   worst slack max -604.29
   tns max -1646500.93
   Startpoint: mem_wready (input port clocked by core_clk)
   Endpoint: u_fabric.w_main[119]$_DFFE_PP_

Placed density by region (plan 57%):

.. list-table::
   :header-rows: 1

   * - region
     - rows (um2)
     - cells (um2)
     - density
     - largest units
   * - west
     - 8,037
     - 7,842
     - 97.6%
     - tracker, intercept
   * - north band
     - 6,818
     - 4,426
     - 64.9%
     - ingress, tracker
   * - south band
     - 6,908
     - 3,632
     - 52.6%
     - staging, header builder
   * - east
     - 2,864
     - 2,813
     - 98.2%
     - id_order, staging
   * - channels
     - 1,496 each
     - 1,271 to 1,374
     - 85.0% to 91.9%
     - staging

Diagnosis. Three causes stand out. The memory fabric's ``mem_wready`` input drives the load enable of the
577-bit W output register and its skid register, inside a 340 ps input budget, and the same structure repeats
on ``dev_bready`` and the B inputs. ``wme_id_order`` missed 680 ps alone by 31 ps and was placed at the east end,
away from the fabric port, so its tag broadcast to the tracker segments crossed the block twice. The placer had
no region constraints, so the tracker filled the west zone and ``wme_id_order`` the east zone, the opposite of the
plan (review finding R6).

The static drop estimate at placement, with the lock's macro powers and an activity of 0.15, read 217 mW in
total (112 mW in macros) and a drop of 5.2% on VDD and 5.7% on VSS, against 2.4% at the workload's power
(review finding R7).

Fixes that followed: two-entry output queues with registered pointers on every ready input of a wide register,
a pipelined pop and push in ``wme_id_order``, zones sized from each unit's synthesized area with placement
regions per zone, and a stronger grid. Not run: clock tree, routing, hold, and sign-off.
