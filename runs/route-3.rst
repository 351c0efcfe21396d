route-3: the table window beside the tables, repair on routed wires
===================================================================

Netlist synthesized from the RTL of commit c7d75f9 (114,268 cells, 45,268 registers), on the placement of that
netlist with the flow of that commit (56.80% starting utilization, placed setup WNS -12.9 ps at SS on one staging
BIST compare). The stages after placement were run several times on this one placement, on four or six threads,
as the flow changed; the figures below name the change of each. The kept layout is the flow of commit bdc8d7b on
six threads, on which run signoff-2 was made. The CI run of commit e23ffae, on eight threads, gave setup -3.7 ps
and hold -11.3 ps after its ECO, but its ECO route stopped at 1,005 markers (route-4 answers that).

Table window
------------

The register unit's window on the tables (TBL_DATA, the held read results and the done registers) is now a unit
of its own in the west zone, and registers the register side's loads and writes on arrival (review row P5). The
256-bit buses no longer cross the die, and no enable crosses it in one core cycle. Detailed routing of the first
layout with it ended with 0 violations after 18 minutes on six threads (59,109, 37,207, 16,229 and 13,297 after
the first four passes of the last layout). The path from the held descriptor to TBL_DATA, which missed setup by
385 ps in run signoff-1, is now inside the west zone and met.

Scan chain ends
---------------

With the chains in slices of the length, scan-out of the west slices came from a register at the far end, and
missed the port budget (40% of the period outside, 408 ps inside) by 120 ps at the tree:

.. code-block:: text

   493.5  u_id_order.tail_q[29][7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   ...    14 inverters across the die
   953.2  scan_out[0] (out)
   -119.8 slack (VIOLATED)

Each chain now starts on a ``core_clk`` register and ends on a ``regs_clk`` register in the east strip, so the hops
to and from the slice run between registers. With the lockup latch beside the sending register, the hop from the
last ``core_clk`` register to the ``regs_clk`` end had only half a period (-148.1 ps at ``u_csr.aw_addr[8]``); with
the latch beside the receiving register it has until the latch closes. A ``scan_out`` port left on the tie net that
synthesis names ``scan_out[0]`` was read by sign-off as a second driver of that port (run signoff-2), so every port
now gets a net and buffer of its own.

Hold
----

Hold repair was capped at 20 passes. The cap left 4,764 ends failing by up to 83 ps after the tree, on scan shift
paths between gated and free branches of the tracker segments (clock arrivals 262 and 364 ps at FF). Without the
cap the same repair on the global route of that run ended at +4.5 ps with no end failing, for 11,570 more buffers
and setup -69.7 ps. ``clock_tree_synthesis -balance_levels`` changed no figure and is not kept.

Stages of the kept flow
-----------------------

.. list-table:: Slack of each stage (setup at SS, hold over SS and FF, flow estimates, ps)
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - ends failing setup / hold
     - other
   * - clock tree
     - -1.9
     - -2
     - +0.6
     - 1 / 0
     - 14,520 hold buffers
   * - global route, before repair
     - -220.6
     - -43,047
     - -30.6
     - 1,143 / 937
     - no overflow
   * - global route, after repair
     - -67.1
     - -1,154
     - -52.7
     - 77 / 784
     - no overflow, 30% of the die over 100%
   * - detailed route
     - -80.2
     - -520
     - -34.3
     - 33 / 451
     - 0 violations, 13.7 minutes
   * - ECO
     - -30.8
     - -293
     - +4.8
     - 35 / 0
     - 10,464 nets routed again, 0 violations
   * - finish
     - -30.8
     - -293
     - +4.8
     - 35 / 0
     - 0 wiring faults, 0 router markers

The hold repair at the global route ends at +5.0 ps, and the incremental route after it costs 58 ps again. An ECO
round without the cap of five setup passes gave exactly the same figures, so the cap is kept.

The 35 ends that still fail setup are ``dev_wdata`` and ``dev_awsize`` inputs and one staging BIST compare. In the
finish report the register behind ``dev_wdata[147]`` is clocked at 421.7 ps, early against the 506.2 ps reference
of the port budget, and the input carries a 34 fF port net with 281 ps of slew. A probe of the late clock
arrivals on the extracted wires read 492 to 574 ps at the registers behind ``dev_wdata``, against a mean of
508 ps over all registers, where the placement estimate had them within 10 ps of each other: the tree was
balanced on estimated clock wires.

.. code-block:: text

                        0.0    0.0   clock core_clk (rise edge)
                      506.2  506.2   clock network delay (propagated)
                      306.0  812.2 ^ input external delay
     1   34.1  280.6   88.5  900.7 ^ dev_wdata[147] (in)
   ...
                      680.0  680.0   clock core_clk (rise edge)
                      421.7 1101.7   clock network delay (propagated)
   ...
                             -30.8   slack (VIOLATED)

Not done. The tree is not balanced again on extracted wires, and no run checked the port registers' arrivals
against the 30 ps limit of sign-off's clocks check before that check ran (run signoff-2).
