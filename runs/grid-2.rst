grid-2: static drop at the clock tree's hot spots
=================================================

Run signoff-3 read 2.67% (18.7 mV) on VSS at ``clkbuf_5_2_0_core_clk`` (376.65, 59.4) on the final layout of
route-8 (f17), against the limit of 2.4%. One layout earlier (f15, the same grid) it had read 2.51% on VDD at
``macro_clock_buffer_0`` (88.074, 126.63) and 2.44% on VSS at ``rebuffer167190`` (121.068, 19.98). This run
reproduces the f17 figure with the flow's estimate, breaks the drop down by layer, and changes the grid stage where
the cause lies. The netlist is the synthesized one of the registered ports (commit ea370bc), and the new layout
(g2) was built by the flow of this branch on three threads, every stage from the floorplan.

Estimate against sign-off
-------------------------

The estimate now runs on the database of any stage (``FLOW_IR_STAGE=final``), so the clock tree draws in it. On a
copy of f17's final database, with the power table that sign-off wrote in signoff-3 (``FLOW_POWER_TABLE``), it
reads what sign-off read, at the same pins:

.. code-block:: text

   power: 300.3 mW from .../f17_signoff_power.tsv, 0 of its instances not in the layout
   drop VDD 2.36% 16.6 mV at macro_clock_buffer_0 (88.4520, 127.1700)
   drop VSS 2.67% 18.7 mV at clkbuf_5_2_0_core_clk (376.6500, 59.4000)

Sign-off's own solver log of signoff-3 gives 2.36% on VDD too. With the flow's own power (the router's timer and
signoff-3's workload activity) and the placement estimate of the wires, the same layout drew 290.6 mW and read
2.30% on VDD and 2.44% on VSS. Its clock tree drew 22.0 mW against sign-off's 25.9 mW, and the other cells 58.0 mW
against 63.5 mW. The estimate therefore extracts the wires of routed stages now (``route``, ``eco`` and ``final``),
and then reads 300.9 mW, 2.37% on VDD and 2.76% on VSS at the same two pins, 0.1% above sign-off on VSS.

Where the drop is
-----------------

The layer maps of the solver (2 um squares) give the drop reached on each layer at the worst spots, on f17 with
sign-off's power, in mV:

.. list-table:: Drop by layer on f17 (signoff-3's power)
   :header-rows: 1

   * - Spot
     - M9, M8
     - M5 strap of the rail
     - cell rails (M2, M1)
   * - VSS, ``clkbuf_5_2_0_core_clk`` (376.65, 59.4), bank pair 2's channel
     - 4.5
     - 7.7, at x = 372.36 um, 4.3 um west
     - 18.7
   * - VSS, ``load_slew189069`` (121.12, 22.14), the spot of f15
     - 6.1
     - 9.1, at x = 123.96 um, 2.8 um east
     - 14.5
   * - VSS, ``macro_clock_buffer_2`` (115.34, 125.82), between register files 2 and 3
     - 12.8
     - 13.8
     - 15.7
   * - VDD, ``macro_clock_buffer_0`` (88.45, 127.17), between register files 0 and 1
     - 13.0
     - 14.0
     - 16.6
   * - VDD, register file ``g_bank[0].g_half[1]`` (95.99, 126.53)
     - 13.2
     - 14.3 (M4 pins 15.8)
     - none

At the channel of bank pair 2 the bumps and M8 cost 4.5 mV and the last few microns of cell rail 11 mV. The channel
runs from x = 359.4 to 379.5 um between staging macros, and its rows end in the east macro's halo, at 377.46 um.
The VSS straps of the core's M5 nearest to that end stand at 372.36 um and 377.76 um. The second lies 0.3 um past
the end of the rails and takes no via from them, so the VSS rails of the channel's east end run 5.1 um beyond their
last via stack. Eight tree buffers stand in the last 3 um of row 212, where the builder put the branch points of
that part of the tree (``clkbuf_4_1_0``, ``_5_1_0``, ``_5_2_0``, ``_6_1_0``, ``_7_2_0``, ``_8_3_0``,
``clkbuf_leaf_0`` and ``clkbuf_0__00675_``, BUFx6f to BUFx16f). They draw 72 uW together at the workload, about
100 uA, on rails of 0.018 um on M1 and M2 (about 28 ohm/um together). The spot of f15 is the same case, a row
end 2 um east of a descriptor macro with its VSS rail 3.2 um from a strap.

At the register files 12.7 to 13.2 mV arrive through M8 from the bumps, as in run grid-1. A BUFx12f macro clock
buffer (47 uW) adds 2 to 2.6 mV between M5 and its rails, and the files' own pins sit 2.6 mV below M8.

Cause and candidates
--------------------

The grid leaves each row end at a macro wherever the 5.4 um pattern of M5 straps happens to fall, so a rail can end
anything from 0 to 5.4 um beyond its last via stack, and the tree puts its strongest buffers at the ends of the bank
channels. Each candidate was judged on f17's placement, with sign-off's power, the grid rebuilt in place:

.. list-table:: Candidates on f17 (signoff-3's power), worst pin of each rail
   :header-rows: 1

   * - Grid and placement
     - VDD
     - VSS
     - VSS at the channel's buffers
   * - grid of grid-1, as routed
     - 2.36%
     - 2.67%
     - 18.7 mV
   * - the eight buffers moved onto every fourth row, 1.1 to 4.3 um apart, grid of grid-1
     - 2.36%
     - 2.24%
     - 13.6 mV
   * - a strap of each rail at every row end (kept)
     - 2.25%
     - 2.29%
     - 9.7 mV
   * - and the register files' M6 straps at 0.544 um, the widest of the width table
     - 2.20%
     - 2.27%
     - not read
   * - and a row-end strap wherever the rail's last one is an eighth of the pitch away
     - 2.20%
     - 2.27%
     - not read

Spreading the buffers brings the channel down to 13.6 mV, at the next buffer on the same row end
(``clkbuf_10_4_0_core_clk``), leaves the spot of f15 at 14.5 mV, and holds for one tree only. The straps serve every
row end, wherever the next tree puts its buffers. The wider M6 over the register files gains 0.05% for twice its
tracks there, and the eighth-pitch rule adds three straps for nothing, so neither is kept. The M8 and M9 straps are
at the widest wire of the deck and the bump pitch is fixed, so the 12.7 to 13.2 mV that reach the register files
through them stay.

Change
------

``flow/pdn.tcl`` adds one M5 strap of a rail at each row end, at macros as at the core's edges, where the rail's
nearest strap inside the row is more than a quarter pitch (1.35 um) away. The strap stands 0.36 um inside the row
end, or just beside the other rail's strap where that is in the way. On the present floorplan that is 30 straps,
each 0.12 um wide and the height of the core. They take 0.95% more of the M5 tracks over the die and 1.6% of the
router's M5 resources. The clock tree is unchanged, so there is no ``flow/clock_spread.tcl`` and no line for it in
``flow/cts.tcl``.

The estimate's last step, ``scripts/ir_map.py``, prints the worst pin of each rail with the drop on each layer in
its square and exits 1 when a rail is over the limit it is given (2.4% in ``make ir-estimate``, sign-off's limit)
or when a voltage file is missing or holds no pin. On f17 it fails:

.. code-block:: text

   pass drop VDD 2.36% 16.6 mV (at most 2.4%) at macro_clock_buffer_0 (88.452, 127.170)
     mV reached in its 2 um square: M9 12.8, M8 13.0, M7 13.0, M6 none, M5 14.0, M4 14.5, M2 16.5, M1 16.6
   fail drop VSS 2.67% 18.7 mV (at most 2.4%) at clkbuf_5_2_0_core_clk (376.650, 59.400)
     mV reached in its 2 um square: M9 4.5, M8 4.5, M7 none, M6 none, M5 none, M4 none, M2 18.7, M1 18.7
   exit 1

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8 (f17), grid of grid-1, eight threads
     - g2, row-end straps, three threads
   * - estimate at the global route, placement wires (VDD / VSS)
     - not run
     - 2.24% / 2.22% (295.0 mW)
   * - estimate on the final layout, extracted wires
     - 2.37% / 2.76% (300.9 mW)
     - 2.26% / 2.29% (305.3 mW)
   * - sign-off's ir check alone
     - 2.36% / 2.67% (300 mW, signoff-3)
     - 2.26% / 2.29% (304 mW)
   * - worst tree buffer, sign-off (VDD / VSS)
     - 2.16% / 2.67%
     - 2.04% / 2.10%
   * - worst pin away from the register files (outside x = 70 to 135 um, y > 105 um), sign-off
     - 1.96% / 2.67%
     - 1.67% / 1.94%
   * - M5 tracks taken by supply straps, whole die
     - 6.56%
     - 7.51%
   * - setup WNS at SS, global route
     - -77.9 ps on 514 ends
     - -105.3 ps on 513 ends
   * - setup WNS at SS after the ECO
     - -26.8 ps on 12 ends
     - -58.8 ps on 63 ends
   * - hold WNS after the ECO
     - +1.7 ps
     - +9.9 ps
   * - router markers, wiring faults
     - 0, 0
     - 0, 0

The maps below are the estimate with extracted wires on the two final layouts, route-8 above and g2 below, each with
VDD over VSS. Each pixel is the worst pin drop in a 1 um square, from blue (none) through green and yellow to red at
16.8 mV (2.4%), and white above it. Macros are black. The white spot of route-8 is the east end of bank pair 2's
channel, and the other row ends at the macros show as short yellow and orange marks.

.. image:: grid-2-route-8.png
   :width: 100%

.. image:: grid-2-present.png
   :width: 100%

``signoff run signoff/fanon_wme.toml --only ir`` on g2's final DEF, with the synthesized netlist above, passed both
rails at the same pins as the estimate:

.. code-block:: text

   pass drop/VDD: 2.257 % (at most 2.4), 15.8 mV at u_cmpl_table.g_bank[0].g_half[1].u_rf.u_macro (95.988, 126.528)
   pass drop/VSS: 2.2941 % (at most 2.4), 16.1 mV at macro_clock_buffer_2 (115.398, 127.44)
   fail pending/*: nothing fails under the pending row fanon_wme:ir: remove the row

The row stays in ``signoff/pending`` while route-8 is the present layout, since f17 still fails. On g2 the worst
pins of both rails are at the register files: the file ``g_bank[0].g_half[1]`` on VDD (M8 13.2 mV, its M4 pins
15.8 mV) and ``macro_clock_buffer_2`` on VSS (M9 12.9 mV, cell rail 16.0 mV). The tree buffers that read more
than 2.0% stand in the channels between the files. In bank pair 2's channel (x = 359 to 380 um) sign-off reads at
most 1.01% on VDD and 1.41% on VSS, against 2.67% on f17.

Not run
-------

- The aim of 2.0% per rail is not reached. Both rails stop at 2.3% at the register files, where the spread on M8
  from the bumps alone is 1.8 to 1.9% of the supply, and away from them sign-off reads 1.94% or less.
- Sign-off's DRC and LVS on the new straps, and sign-off's timing checks on g2.
- The whole of the setup loss. The flow with the grid of grid-1 (commit c8df0f2) on three threads, stopped after the
  global route, gave route-8's figures exactly (-77.9 ps on 514 ends, hold -1.2 ps), so the thread count does not
  move the layout and the 32 ps lost after the ECO come with the grid change. The straps take 1.6% of the router's
  M5 resources, which placement and the tree see, so every stage after the grid differs from the clock tree on
  (+7.8 ps against +0.4 ps there). Whether that is a lasting cost or the spread between one layout and the next was
  not measured, since only one layout of each grid was built.
- The clock buffers were not moved in any flow run, only in the estimate above.
