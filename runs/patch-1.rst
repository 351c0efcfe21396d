Run patch-1: the BIST-end interrupt patched into release 1.1
============================================================

The RTL change of release 1.2 (IRQ_STATUS bit 2, IRQ_ENABLE bit 2, ID 0x574D_4502 and IDCODE 0x2057_A001) was
patched into release 1.1's routed layout by ``make patch-report`` at commit 3daf0a8. The start was rebuilt by ``make
start`` from commit f683276 in 17 min 28 s at 8 threads, and its final DEF equals release 1.1's (sha256 ad8ed84d...).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Patch
   * - Registers with a new next state
     - 6: ``csr_irq``, ``csr_rdata[2:0]`` and the TAP's ``dr_shift[29:28]``
   * - Registers added
     - 3 SDFHx1: ``irq_status[2]`` (``core_clk``), ``irq_enable[2]`` and ``irq_clear_mask[2]`` (``regs_clk``)
   * - Cells added, removed, moved, resized
     - 73 (70 gates and the 3 flops), 24, 0, 0
   * - Nets new, removed, rerouted
     - 73, 24, 760, of which 128 had their pins changed and 632 were moved by the router
   * - Router violations
     - 571 after the first pass, 0 after the third; 0 in the finish stage's check
   * - Repair of the new cells
     - 2 threshold-voltage swaps
   * - Patched netlist against the new synthesized one
     - 45,382 registers and 1,445 outputs equal on 8,192 patterns
   * - Equivalence of the final netlist with the RTL
     - EQUIVALENT (``make equiv-last``, 35 s)
   * - Sign-off ``frozen`` (``--only lock,frozen``)
     - PASS, 10 of 10; cells_added 73, cells_removed 24, cells_resized 0, cells_moved 0, nets_rerouted 857
   * - Scan
     - chain 15 from 2,836 to 2,839 flops, spread 0.247%; ``make check-scan`` and ``make scan-sim`` pass
   * - Time
     - 40 s netlist, 43 s placement, routing and repair, 21 s finish, 2 min 37 s GDS

Slack of the changed registers in func mode, from ``flow/patch_timing.tcl`` on both layouts (ps, the flow's own
constraints; sign-off's figures are in run signoff-10):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS, start
     - Setup SS, patched
     - Hold FF, start
     - Hold FF, patched
   * - to ``csr_irq``
     - 359.4
     - 258.7
     - 41.2
     - 60.6
   * - to ``csr_rdata[0]``
     - 234.0
     - 173.7
     - 39.2
     - 82.8
   * - to ``csr_rdata[1]``
     - 183.0
     - 9.6
     - 52.3
     - 109.9
   * - to ``csr_rdata[2]``
     - 166.3
     - 15.9
     - 45.1
     - 64.1
   * - to ``irq_status[2]``
     -
     - 168.1
     -
     - 73.1
   * - to ``irq_enable[2]``
     -
     - 277.8
     -
     - 56.2
   * - to ``irq_clear_mask[2]``
     -
     - 262.0
     -
     - 67.4
   * - from the three new flops, worst
     -
     - 310.6
     -
     - 35.1

The worst setup and hold slack of every mode is the same before and after the patch, but for hold in all four
modes at ``u_ingress.w_in[37]``: -0.74 ps before and -0.76 ps after, on the flow's port budget. Its required time
follows the mean register clock arrival, which the three new flops moved by 0.12 ps. Sign-off's own port budgets
held this path at release 1.1.

Finding the change
------------------

Three ways of finding the registers that the change touches were tried.

1. Structural signatures of the start's and the new synthesized netlists differed at 29,146 register pins (15,710 D
   and 13,436 clock pins). Synthesis had rebuilt logic and clock gates far from the change, for example the
   counter ``count_bresp`` moved from a clock gate to a multiplexer.
2. The equivalence checker, with the two synthesized netlists and registers paired by name, ended INCONCLUSIVE after
   6 min 47 s. It named only ``dr_shift[29:28]`` and left 4,841 registers without partner.
3. Random patterns on both netlists, with clock gates read as enables. Uniform patterns missed ``csr_rdata[2:0]``,
   whose change shows only at read addresses 0x000, 0x00C and 0x010. Blocks of patterns that lean to 0 or to 1 found
   them, and any register whose cone reaches a new register is now taken as changed. This is the method kept.

The first patch reused nets of the start's synthesized netlist through the layout cells of the same name. The
patched netlist then differed from the new one at ``csr_irq`` and ``csr_rdata[2:0]`` (``scripts/patch_check.py``),
and the equivalence checker found it NOT-EQUIVALENT at ``csr_irq``. The layout's repair had rebuilt logic under
the synthesized names (``u_csr._0461_`` computes another function in the layout). The patch now reuses nets of the
start's final netlist, which is the layout itself.

Holding the wires
-----------------

The router moves the wires of neighbouring nets, fixed or not. Sign-off's closing notes hold them by turning every
other net into a special net with its own shapes, in a scratch database read from DEF. Tried here on the 105,994 nets
whose wires lie in the region of the touched nets, it left 1,449 violations after the router's first passes, which
it gave up on as "more nets than tracks" at 500 to 504 um, 12 to 20 um: the new read-path gates sit in the densest
rows of the register unit, where every track near their pins was held. Holding only the 4,608 clock nets there and
leaving the rest free, the incremental global route found no net to route and the router took up the whole region
again (1,832 violations). The patch therefore routes incrementally on the real database. The router moved 632 nets
that the change does not touch, each to make room for a new wire near the patch. None of them is a clock net, so the
core_clk trunk at the east edge and every clock leaf but the two that take a new flop keep their wires.

Placement and timing on the first routes
----------------------------------------

The east strip is 91.8% full. With the fillers out and every start cell locked, 20 new cells found a free site only
more than 12 rows away, the farthest 8.5 um from its first place.

On the first route ``csr_rdata[2]`` missed setup by 529.8 ps. The new ``irq_status[2]`` had been stitched into the
chain link whose path passed nearest it, a hop of 84 fF to the staging unit, and its QN slewed to 1,346 ps. The link
is now the one with the shortest wire from both ends to the new flop. Two read paths then missed by 15.5 and 37.0 ps
through gates sized by synthesis for its own placement, and the patch stage now repairs setup on the extracted
wires with every start cell and net held (margin 15 ps).

Checks seen to fail
-------------------

``scripts/patch_check.py`` failed on the first patch at the four registers above. ``make check-patch-sinks``
(``scripts/check_sink_moves.py --expected-added``) failed with one added register left off the expected list, and
``scripts/patch_report.py`` failed on a committed exception list with one removed cell taken out. Each passes on the
patch of this run.

Picture
-------

``runs/patch-1.png`` (``make patch-picture``) shows the east part of the die from x = 440 um: start cells in grey,
added cells in red, the places of removed cells in blue, the wires of the nets whose pins changed in orange and the
nets that the router moved in yellow, drawn whole. The new cells lie along the east edge beside the register unit
and the TAP; the moved nets run west along the south rows, where the register unit's long nets leave the edge.

Not run or open
---------------

The sign-off DRC of the patched windows is in run signoff-10 and the DRC draws after it. The patch's SI paths and
the other modes were timed by the flow's own scripts only; sign-off times them in run signoff-10.
