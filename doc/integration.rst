Fanon-WME integration
=====================

``fanon_wme`` is one hard block in ASAP7, 509.382 x 145.530 um, clocked at 1.47 GHz (680 ps). The chip places
two copies, one per host port, and both use the same views. The block sits in a channel between the host DMA
complex to its north and the RDMA transport to its south, under its own part of the chip's bump grid. The function,
ports and registers are specified in the implementation plan (``plan.rst``) and the interface specification
(``interface.rst``).

The figures of this document come from runs named beside them. They describe release 1.3, which is laid out again
from its synthesized netlist (run route-14) with the outline, pins, grid and feed points of release 1.1.
Its record sign-off run (signoff-12) gave SIGNOFF PASS in the func, shift, capture and tap modes at SS, TT and FF.
Where a figure below names a run of layout r2 (signoff-8, signoff-9, views-4) or of release 1.2's
patched layout (signoff-10, views-5), it describes that layout, not release 1.3's.

Release 1.3 changes what the ports show in four places, each a mend of release 1.2's RTL (interface
specification, and run bench-1): a mirrored write of a window whose base has nonzero bits 11:0 carries the remote
address of its offset from the base's page; the tracker takes all 168 entries whatever the spacing of the writes;
the TAP's instruction, ``test_mode`` and BIST request change at the falling edge of ``tck`` in Update-IR and
Update-DR; and W beats that the device sent ahead of an AW that the closed port refused no longer hold
STATUS.ENGINE_IDLE low. It keeps release 1.2's BIST-end interrupt (IRQ_STATUS and IRQ_ENABLE bit 2) and answers
ID 0x574D_4502 and IDCODE 0x2057_A001 like release 1.2, which was not released. The views' ports are unchanged,
and every view is written from the new layout, so a top built on release 1.1's views needs the release 1.3 views
for its final timing.

Outline and layers
------------------

The die is the block's outline. Signal pins are on M4 (east and west edges) and M5 (north and south edges), each
0.024 um wide and reaching 0.084 um in from the die edge. The block routes signals on M1 to M7 and carries power on M8 and M9. The
abstract blocks every layer from M1 to M9 over the whole outline, so the top reaches a signal pin only at its edge
and the supplies only from above M9.

Pins
----

Every port on ``core_clk`` or ``regs_clk`` is sampled and driven at the rising edge. A budget is the share of the
period that lies outside the block, counted from the mean clock arrival at the block's registers (see Clock
latency), with a minimum delay of 0. The block was timed with a BUFx2_ASAP7_75t_R driving each input and 5 fF on each
output (``constraints/boundary.tcl``).

.. list-table:: Pins by edge (run views-4)
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Pins
     - Layer
     - Clock
     - Budget
   * - north
     - device DMA, AXI4 write slave
     - ``dev_*``
     - 689
     - M5
     - ``core_clk``
     - 306 ps (45%)
   * - west
     - memory fabric, AXI4 write master
     - ``mem_*``
     - 689
     - M4
     - ``core_clk``
     - 340 ps (50%)
   * - south, along the west zone
     - mirror stream
     - ``mir_*``
     - 713
     - M5
     - ``core_clk``
     - 272 ps (40%)
   * - south, within 10 um of the middle
     - remote acknowledgments
     - ``rack_*``
     - 33
     - M5
     - ``core_clk``
     - 272 ps (40%)
   * - east
     - AXI4-Lite registers
     - ``csr_*``
     - 107
     - M4
     - ``regs_clk``
     - 748 ps (55% of 1360 ps)
   * - east
     - register clock phase
     - ``regs_phase``
     - 1
     - M4
     - ``core_clk``
     - 272 ps (40%)
   * - east
     - test access port
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``, ``tap_trst_n``
     - 5
     - M4
     - ``tck``
     - 8 ns (40%), ``tap_trst_n`` asynchronous
   * - east
     - scan
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``
     - 33
     - M4
     - ``core_clk``
     - 40% of the mode's period
   * - east
     - clocks and resets
     - ``core_clk``, ``tck``, ``core_rst_n``, ``regs_rst_n``
     - 4
     - M4
     - 
     - resets asynchronous

The two supplies add the pins ``VDD`` and ``VSS`` (see Supplies), 2,276 pins in all. In ``shift`` and ``tap`` the
functional ports keep their share of the slower clock. ``tap_tdo`` changes at the falling edge of ``tck`` and
``tap_tdo_en`` is 1 in Shift-DR and Shift-IR.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``core_clk``
     - pin, east edge
     - 680 ps in ``func`` and ``capture``, 10 ns in ``shift`` and ``tap``
   * - ``regs_clk``
     - inside the block, a clock gate on ``core_clk`` enabled by the registered ``regs_phase``
     - 1360 ps, rising with ``core_clk``; equal to ``core_clk`` while ``scan_en`` is 1
   * - ``tck``
     - pin, east edge
     - 20 ns, asynchronous to both

The chip's 735 MHz register clock is divided from the core clock outside the block. ``regs_phase`` must be 1 in the
``core_clk`` cycles that begin with a rising edge of that clock, so that ``regs_clk`` rises on the chip's own edges
and the AXI4-Lite port is timed against them. It must come from a register of the chip's divider beside the
east-edge clock pins, because the block registers it once next to its pin with a 272 ps budget. ``core_clk`` must
keep running, and ``regs_phase`` keep following the divider, through every reset, since ``regs_clk`` must run while
``core_rst_n`` alone is asserted.

Clock latency
~~~~~~~~~~~~~

Each port budget counts from the mean arrival of its clock at the block's registers, not from the clock pin. The
top must therefore clock the neighbour's registers this long after the edge at the block's clock pin, or take the
difference out of the neighbour's share. The figures are those of the func constraints on the extracted
wires, midway between early and late, and they move with every layout.

.. list-table:: Mean clock arrival at the registers after the block's clock pin, ps (the flow's final clock report of route-14)
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
   * - ``core_clk``
     - 376.6
     - 254.7
   * - ``regs_clk``
     - 365.3
     - 243.9
   * - ``tck``
     - 134.7
     - 86.0

Sign-off read a mean arrival of 374.7 / 296.5 / 255.5 ps for ``core_clk``, 363.1 / 286.0 / 245.0 ps for
``regs_clk`` and 135.2 / 103.6 / 86.9 ps for ``tck`` at SS / TT / FF (run signoff-12), and times each budget from
one reference register near the mean. The timing views carry the insertion delay
of the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk`` (202.0 and 418.0 ps at the slow
corner, 139.7 and 284.7 ps at the fast one, for a sharp rising input edge), from its earliest to its latest sink
(run views-6). The earliest sinks are the macros' clock pins, which lead their writing registers by design. The
latest are the flip-flops that the skew stage put behind a buffer of their own.

Resets
------

Each domain has its own reset. ``core_rst_n`` and ``regs_rst_n`` pass two-flop synchronizers at the east edge and
reset the logic synchronously. ``tap_trst_n`` clears the TAP asynchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reaches the logic
     - Ports idle while asserted
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - 4 ``core_clk`` cycles after the pin, on assertion and release
     - device, fabric, mirror stream, acknowledgments
   * - ``regs_rst_n``
     - 8 ``regs_clk`` cycles (16 ``core_clk`` cycles)
     - 2 ``regs_clk`` cycles after the pin
     - AXI4-Lite
   * - ``tap_trst_n``
     - 1 ``tck`` cycle
     - at once
     - TAP (``tap_tdo_en`` 0)

The neighbours must keep this order:

- ``core_rst_n`` is asserted only together with the resets of the device DMA port, the fabric port and the RDMA
  transport, which discard their outstanding transfers. A core reset alone during traffic would leave fabric B
  responses and acknowledgments arriving for writes the engine no longer knows.
- ``core_clk`` runs, with ``regs_phase`` toggling, during every reset.
- ``tap_trst_n`` is released while ``tap_tms`` is high.
- After ``core_rst_n`` is released, ``dev_wready`` and ``mem_bready`` rise at the fourth ``core_clk`` edge after the
  edge that first samples the pin high, and ``dev_awready`` two edges later. The first write after a core reset is
  local until software enables its window again.

The longest chain of flops that clear only behind a reset is clear seven cycles into a core reset, so eight cycles
leave one to spare (``plan.rst``, Resets).

Supplies
--------

The block takes ``VDD`` and ``VSS`` from the chip's bumps on a 50 um grid, in 10 columns and 3 rows, with the
rails in a checkerboard and VDD at the south-west bump, 15 bumps each. M9 straps of both rails, 2 um wide, cover the
whole core, so each 20 um pad lands on three straps of its own rail; these straps are the supply pins of the
abstract. Each copy must be placed where the chip's bumps fall on the points below, with a VDD bump at
(29.691, 22.765) in block coordinates. The supply is 0.7 V, 0.63 V at the slow corner and 0.77 V at the fast one.

.. list-table:: Bump centres in block coordinates, um (grid stage of route-8)
   :header-rows: 1

   * - Row at y
     - VDD columns at x
     - VSS columns at x
   * - 22.765 and 122.765
     - 29.691, 129.691, 229.691, 329.691, 429.691
     - 79.691, 179.691, 279.691, 379.691, 479.691
   * - 72.765
     - 79.691, 179.691, 279.691, 379.691, 479.691
     - 29.691, 129.691, 229.691, 329.691, 429.691

The limit for the block's static drop, from its bumps to its cells, is 2.4% per rail at the workload's power (3% at
1.25 times the peak). On route-14 sign-off read 2.25% on VDD and 2.39% on VSS (run signoff-12). On layout r2 it read 2.26% on VDD, at a completion register file, and 2.33% on VSS,
at a leaf clock buffer (run signoff-8), with a strap of each rail at every row end (run grid-2); before those
straps the route-8 layout
read 2.67% on VSS at a clock buffer in the channel of bank pair 2 (run signoff-3). These figures are estimates,
since the macro power is the figure set for the analysis and not the kit's. The drop in the chip's grid above the
bumps comes on top of the block's share, so the block leaves the top about 0.1% of the supply at the register
files.

Views
-----

``make views`` writes every view into ``build/flow/views/`` from the flow's final database and reads each back in
the tool that uses it. A view that cannot be read fails the target. ``MANIFEST`` holds the sha256 of each file.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read back
   * - ``fanon_wme.gds``
     - layout with fill, cells as instances of the kit's layouts
     - KLayout: one top cell, the outline, every instance and fill cell of the final DEF, 2,276 pin labels
   * - ``fanon_wme.lef``
     - abstract, pins at the edges, ``VDD`` and ``VSS`` on the M9 straps
     - OpenROAD: class BLOCK, size equal to the die, every signal pin on an edge, a supply strap under each of its
       rail's bumps, the same pins as each timing view
   * - ``fanon_wme_slow.lib``, ``fanon_wme_fast.lib``
     - timing views of the ``func`` mode, each written in a session with only its corner loaded, from the
       constraints without driving cells
     - OpenROAD: linked under a top of one instance, with the abstract
   * - ``fanon_wme_slow.spef``, ``fanon_wme_fast.spef``
     - extracted wires at each corner
     - OpenSTA: read onto the final netlist, every net with a load annotated
   * - ``fanon_wme_synth.v``, ``fanon_wme_scan_stitch.v``
     - synthesized netlist, netlist after scan stitching
     - OpenROAD: linked against the kit's LEF and Liberty
   * - ``fanon_wme_final.v``, ``fanon_wme_final_physical.v``
     - final netlist without and with fill and tap cells (the second with supply connections)
     - OpenROAD: linked, instance counts equal to the final DEF's
   * - ``fanon_wme_MODE_CORNER.sdc``
     - each mode's constraints at each corner as sign-off reads them, resolved to this layout's reference pins
     - OpenSTA: read onto the final netlist with no warning, ``check_setup`` clean
   * - ``fanon_wme.stil``, ``fanon_wme_scan_cells.txt``
     - scan chains and test protocol, and each chain's cells with their clocks (see Scan)
     - the shift simulation's reader, which checks each chain's length against its cells

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Cells
     - Wires
   * - slow
     - SS, 0.63 V, 100 C
     - the platform's extraction rules, one set for both corners
   * - fast
     - FF, 0.77 V, 0 C
     - the same

The macros have one typical Liberty view, which both corners use with a 10% derate, so every figure that rests on
a macro path is an estimate. The constraints apply 5% derates early and late to cells and wires. The modes are
those of ``plan.rst``: ``func`` and ``capture`` at 680 ps, ``shift`` and ``tap`` at 10 ns, with ``test_mode`` held by
case analysis at its TAP register.

Using the timing views
~~~~~~~~~~~~~~~~~~~~~~

The timing views were compared with flat timing of the routed block (``make compare-views``), each port budget at
the top counted from the arrival that flat timing took at its reference register. They agree as the table below
shows when the top does the following:

- propagates ``core_clk`` and ``tck``. With an ideal clock, the timer takes the block's tree delay off every check.
- applies the same 5% cell and wire derates. The input checks of a view include them, but its clock-to-output arcs
  do not.
- times the ``csr_*`` ports, whose arcs are related to ``core_clk``, with a two-cycle setup and the hold at the
  launching edge, since ``regs_clk`` rises with every second ``core_clk`` edge.

.. list-table:: Worst slack of each port group, flat and through the timing view, ps (run views-4)
   :header-rows: 1

   * - Group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - device inputs
     - 12.1 / 12.0
     - 49.8 / 49.5
     - 179.6 / 179.6
     - 6.2 / 6.2
   * - device outputs
     - 73.2 / 72.2
     - 158.3 / 158.3
     - 194.5 / 193.9
     - 72.5 / 72.4
   * - fabric inputs
     - 15.5 / 15.7
     - 59.3 / 53.5
     - 128.1 / 128.2
     - 24.4 / 21.8
   * - fabric outputs
     - 42.5 / 41.9
     - 126.5 / 126.6
     - 158.3 / 157.9
     - 55.2 / 55.1
   * - mirror stream inputs
     - 26.7 / 26.6
     - 57.4 / 51.5
     - 153.3 / 153.3
     - 15.3 / 12.5
   * - mirror stream outputs
     - 51.8 / 51.0
     - 134.2 / 134.1
     - 224.3 / 223.9
     - 59.8 / 59.6
   * - acknowledgment inputs
     - 14.9 / 15.0
     - 72.0 / 71.8
     - 214.8 / 214.9
     - 25.7 / 25.5
   * - register inputs
     - 274.0 / 243.8
     - 107.6 / 78.4
     - 439.0 / 419.9
     - 37.4 / 18.1
   * - register outputs
     - 335.2 / 334.4
     - 139.4 / 139.3
     - 477.5 / 476.8
     - 61.4 / 61.3
   * - ``regs_phase``
     - 128.5 / 128.6
     - 80.6 / 80.6
     - 254.4 / 254.5
     - 25.3 / 25.1
   * - TAP inputs
     - 11532.6 / 11519.0
     - 31.8 / 31.7
     - 11765.0 / 11759.4
     - 8.0 / 7.9
   * - TAP outputs
     - 1800.3 / 1799.9
     - 10135.7 / 10135.7
     - 1903.3 / 1902.9
     - 10057.9 / 10058.0
   * - scan inputs
     - 17.3 / 17.2
     - 57.7 / 57.5
     - 203.7 / 203.8
     - 18.6 / 18.5
   * - scan outputs
     - 159.8 / 159.4
     - 127.4 / 127.6
     - 276.5 / 276.0
     - 56.4 / 56.2

Each cell gives flat timing first. Every port meets setup and hold flat at both corners, and no port reads better
through a view than flat by more than 0.38 ps (hold at ``mem_wdata[358]``, SS), within the comparison's 1 ps
tolerance. Of the 2,264 ports that both sides time, setup agrees within 1 ps at 2,159 at the slow corner and 2,198
at the fast one, and hold at 2,194 at both. The register inputs read 19 to 30 ps worse through the view, because
flat timing removes the pessimism of the clock path that the reference register shares with the capturing one.
The fabric and mirror stream inputs read up to 6 ps worse in hold through the view. The resets are bounded flat by
a maximum delay that ignores the clock's latency, which a view cannot
hold, ``scan_en`` is held at 0 in ``func``, and ``csr_bresp`` and ``csr_rresp`` are tied to 0.

Scan
----

The block has 16 scan chains of 2,832 to 2,836 flops, 45,317 in all. Each chain starts on a ``core_clk`` register
and ends on a ``regs_clk`` register in the east strip, with one lockup latch (DLLx1, on the launching register's
clock) where it passes from ``core_clk`` to ``regs_clk``. Every scan flop drives its successor from QN, so the bit
inverts at every cell. ``scan_out[7]``, the end of the one chain of 2,833 flops, gives the scan-in bit inverted and
the others give it true (run views-4). The TAP registers are not scanned.

The registers behind the twelve valid and ready outputs are plain flops that no chain passes.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Registers
     - Clock
   * - ``dev_awready``, ``dev_wready``, ``dev_bvalid``
     - ``u_ingress.aw_ready_reg``, ``u_ingress.w_ready_reg``, ``u_ingress.u_b_slice.out_valid``
     - ``core_clk``
   * - ``mem_awvalid``, ``mem_wvalid``, ``mem_bready``
     - ``u_fabric.u_aw_slice.out_valid``, ``u_fabric.u_w_slice.out_valid``, ``u_fabric.mem_bready``
     - ``core_clk``
   * - ``mir_valid``
     - ``u_hdr_build.u_out_slice.out_valid``
     - ``core_clk``
   * - ``csr_awready``, ``csr_wready``, ``csr_bvalid``, ``csr_arready``, ``csr_rvalid``
     - the ``u_csr`` register of the same name
     - ``regs_clk``

Their D is 0 while ``test_mode`` is 1. Each of these outputs is therefore low from the first ``core_clk`` edge
after ``test_setup`` (``regs_clk`` follows it in shift) through every shift cycle and the launch cycle of capture.
Until that edge each keeps the value it had when ``core_clk`` stopped, so the device, fabric, mirror and register
sides must not act on these outputs between the start of ``test_setup`` and the first shift edge.

The route-9 views are the first built this way (review row V1, run scan-2). In the earlier views, those of route-4
and route-8, these registers are scan flops on the chains, and the twelve outputs carry chain data in shift and the
last shifted bit in the launch cycle. The shift simulation of the route-8 final netlist showed each of them at 1 in
86 to 1,159 of 2,963 shift cycles and seven of them at 1 in the launch cycle (run scan-2). A top built on those
older views must hold the loads of these outputs inactive for the whole test, because a fabric that sees
``mem_awvalid`` with ``mem_awready`` high takes a write of scan data.

``fanon_wme.stil`` (IEEE 1450) holds the chains as the final database connects them, traced from each ``scan_out``
back to its ``scan_in`` through buffers and inverters:

- ``ScanStructures``: for each chain its ``ScanIn`` and ``ScanOut`` ports, ``ScanLength``, ``ScanInversion`` and
  ``ScanCells`` in shift order from scan-in, a ``!`` where the bit inverts, and an annotation with the clock of each
  stretch of the chain and its lockup latch. ``fanon_wme_scan_cells.txt`` lists every cell with its clock, its
  polarity and the lockup latches.
- ``test_setup``: ``test_mode`` written through the TAP. From Test-Logic-Reset, TEST_CTRL (0x2) goes into the
  instruction register and a 1 into its one-bit data register, and the TAP then stays in Run-Test/Idle.
- ``load_unload`` and ``capture``: the test protocol below.

Test protocol
~~~~~~~~~~~~~

Every input changes at the start of a vector, and each clock rises late in its vector. The scan and TAP ports are
timed with 40% of their period from the mean clock arrival at the registers, with a minimum delay of 0. The
protocol therefore changes an input half that budget (20% of the period) after the previous rising edge at the pin,
and strobes an output half the budget before the next one. The writer derives every time below from the periods
and the 40% budget, and stops with an error when an input changes less than 680 ps after a rising edge or less than
60% of the period before the next one, or when a strobe falls outside the time in which the output is valid. The
680 ps bound lies above the latest clock arrival at any register (401 ps after the pin at SS).

.. list-table:: Waveform tables
   :header-rows: 1

   * - Table
     - Period
     - Inputs change
     - Outputs strobed
     - Clock rises
     - Clock falls
   * - ``_shift_``
     - 10 ns
     - 0 ns
     - 6 ns
     - ``core_clk`` 8 ns
     - 0 ns of the next vector
   * - ``_capture_``
     - 680 ps
     - no input changes
     - 204 ps
     - ``core_clk`` 340 ps
     - 0 ps of the next vector
   * - ``_tap_``
     - 20 ns
     - 0 ns
     - 12 ns
     - ``tck`` 16 ns
     - 0 ns of the next vector

The constraints give ``core_clk`` in ``shift`` and ``tck`` in the three test modes these pulses, high for the
last 20% of the vector, so that sign-off times the paths to the falling edge (the lockup latches, the TAP's update
and TDO registers) with the tester's clock. In ``func`` ``tck`` has a 50% duty cycle.

In ``load_unload`` ``scan_en`` is 1 and every vector shifts. ``scan_in`` changes 2 ns after the previous
``core_clk`` edge at the pin and 8 ns before the next, against the 0.38 ns (mean arrival at SS) and 6 ns that
sign-off requires, and ``scan_out`` is strobed 2 ns before the edge. ``scan_en`` opens every clock gate, the
divider's too, so ``regs_clk`` follows ``core_clk``.

In the ``shift`` mode ``scan_en`` is a timed input with the scan ports' budget, 4 ns maximum and 0 minimum input
delay from the mean ``core_clk`` arrival. Sign-off therefore times it, setup and hold, to the SE pin of every scan
flop and to the test enable of every clock gate at 10 ns. In the other modes it is held at 0. The
``capture`` procedure changes ``scan_en`` only in shift vectors, so that both of its edges fall in the window that
the shift mode times, and launches and captures at 680 ps with ``scan_en`` at 0 (launch off capture).

.. list-table:: The ``capture`` procedure
   :header-rows: 1

   * - Vector
     - Table
     - ``scan_en``
     - ``core_clk``
     - Inputs
     - Outputs
   * - 1
     - ``_shift_``
     - falls at 0 ns, 2 ns after the last shift edge
     - low
     - the pattern's held inputs and ``scan_in`` at 0 ns
     - not strobed
   * - 2 (launch)
     - ``_capture_``
     - 0
     - rises at 340 ps, 10.34 ns after ``scan_en`` falls
     - unchanged
     - strobed at 204 ps
   * - 3 (capture)
     - ``_capture_``
     - 0
     - rises at 340 ps, 680 ps after the launch edge
     - unchanged
     - not strobed
   * - 4
     - ``_shift_``
     - 0
     - low
     - unchanged
     - not strobed

The next ``load_unload`` raises ``scan_en`` at the start of its first vector, 10.34 ns after the capture edge and
8 ns before the first shift edge. The outputs strobed in vector 2 were launched by the last shift edge, so their
timing is that of the ``shift`` mode. The held inputs keep their value through launch and capture, so paths from
inputs are tested at the shift period only.

With ``scan_en`` at 0 the divider's clock gate passes a ``core_clk`` edge only when its phase register
(``u_clk_div.phase_q``, on a chain) holds 1. The load sets that register for the launch edge, and the launch edge
loads ``regs_phase`` into it for the capture edge. A pattern selects the ``regs_clk`` paths that it tests at
680 ps through these two values.

.. list-table:: ``regs_clk`` in capture
   :header-rows: 1

   * - Phase register after the load
     - ``regs_phase``
     - ``regs_clk`` at launch
     - ``regs_clk`` at capture
     - Paths tested at 680 ps
   * - 0
     - 0
     - no
     - no
     - ``core_clk`` to ``core_clk``
   * - 1
     - 0
     - yes
     - no
     - also ``regs_clk`` to ``core_clk``
   * - 0
     - 1
     - no
     - yes
     - also ``core_clk`` to ``regs_clk``
   * - 1
     - 1
     - yes
     - yes
     - not allowed

Sign-off times ``regs_clk`` to ``regs_clk`` paths at 1360 ps in ``capture``, so a pattern must never pulse
``regs_clk`` at both edges, because those paths would then be captured 680 ps after launch. In function the two
never coincide, since ``regs_phase`` alternates. The STIL file states the rule in an annotation of the ``capture``
procedure for the ATPG setup. A ``regs_clk`` register that is not pulsed keeps its loaded value.

The clocks are high for less than half their period, ``core_clk`` for 2 ns in shift and ``tck`` for 4 ns, where
the constraints take 5 ns and 10 ns. In shift the falling edge of ``core_clk`` matters only at the lockup latches,
which open on it, so the next chain cell sees their new bit 2 ns after its own edge, less the skew between them. The
TAP registers that change on the falling edge of ``tck`` get 4 ns from the rising edge before it.

``make scan-sim`` shifts a random pattern through every chain of the final netlist by the STIL file's own
``test_setup``, timing, lengths and polarities, and then runs the ``capture`` procedure vector by vector. It also
requires the twelve valid and ready outputs to read 0 in every shift cycle after the first and at the strobe of the
launch vector. On the final netlist of layout r2 all 16 chains passed over 2,964 shift cycles without delays, and
the twelve outputs read 0 in every cycle (run signoff-8). The simulation shows that the chains connect as defined,
and the shift mode's timing is sign-off's. No ATPG run has read the file.

Memory BIST
-----------

``wme_mbist`` runs March C- on all 23 macros at core speed. It is started and read through the TAP:

1. Software closes the device port (CTRL.PORT_OPEN = 0) and waits for STATUS.ENGINE_IDLE. W beats that the
   device sent ahead of an AW do not hold it low. They wait in the port's W FIFO, which the BIST leaves alone, and
   go to the fabric with their AW once the port is open again.
2. BIST_CTRL (0x3) = 1 raises the request. The TAP updates BIST_CTRL at the falling edge of ``tck`` in
   Update-DR, and the figures below count from that edge.
3. BIST_STATUS (0x4), 26 bits, is read until ACK (bit 0) and DONE (bit 1) are both 1. REFUSED (bit 2) is set
   instead of a run when the engine was not idle or the port was open. FAIL (bits 25:3) holds one bit a macro, in
   the order of ``interface.rst``.
4. BIST_CTRL = 0 lowers the request, and ACK falls.

.. list-table:: BIST on the final netlist of route-14, without delays (``make bist-record``, run views-6)
   :header-rows: 1

   * - Figure
     - Result
   * - March at the macros, first to last enable
     - 2,560 ``core_clk`` cycles
   * - request (update of BIST_CTRL in Update-DR) to the first macro enable
     - 6 ``core_clk`` cycles
   * - request to the Capture-DR of the status read that saw DONE
     - 3,279 ``core_clk`` cycles, bounded by the TAP's reads
   * - fault-free macros
     - all 23 pass (FAIL 0x000000)
   * - a stuck cell in every macro's model
     - all 23 fail (FAIL 0x7fffff)

A 256-word macro is enabled for 2,560 cycles, a 128-word register file for 1,280 and a 64-word staging macro for
640. The run is a zero-delay simulation, so it shows the BIST's function on the final netlist and not its timing
at 680 ps, which is an estimate on the typical macro views. Both copies answer IDCODE 0x2057A001 (release 1.1
answered 0x1057A001), so the chip tells them apart by their place in its boundary-scan chain. With IRQ_ENABLE bit 2
set, ``csr_irq`` rises 9 cycles after the last macro enable of a run, 2,574 cycles after the request, and stays
until software clears IRQ_STATUS bit 2 (run views-6).

Limits that stand
-----------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Figure
     - Run
   * - setup at the slow corner
     - 0 ps at sign-off in every mode, with no failing end
     - signoff-12
   * - hold
     - +1.6 ps at sign-off over every mode at FF (+19.4 ps at SS), at a tracker entry's acknowledgment register;
       a top whose flat timing reads the block's hold a few ps worse than the block alone has little room
     - signoff-12
   * - routing, DRC, LVS
     - 0 router markers and 0 wiring faults in the flow; DRC passed on sign-off's default draw and three further
       draws, 396 of the 765 windows; LVS passed
     - route-14, signoff-12, drc-3
   * - static drop
     - 2.25% on VDD and 2.39% on VSS at sign-off against 2.4%, at the workload, without the top's own share
     - signoff-12
   * - port register arrivals
     - every ``core_clk`` port register within 23.7 / 20.3 / 18.4 ps of the mean at SS / TT / FF in func and
       capture against 34 ps, and ``regs_clk``'s within 16.8 ps against 68 ps; in shift, where every scan flop
       counts as a port register, 48.3 ps against 500 ps; clock-pin slew at most 27.7 ps at TT against 60 ps
     - signoff-12
   * - timing views against flat timing
     - no port group better through the view by more than 0.2 ps; register inputs up to 24 ps worse
     - views-6
   * - macro timing
     - typical Liberty only, with a 10% derate; every path through a macro, the BIST's included, is an estimate
     - all runs

Release 1.3 passed its record run (signoff-12). Release 1.2's
patched layout passed its record run (signoff-10), and layout r2 its record run (signoff-8) and the release run of
release 1.1 (signoff-9, under the release bars). The pass rests on the typical-only macro views and on DRC of the windows
that the command drew, as the table says.
