Design review
=============

The plan was reviewed against the requirements alone by reviewers who had no
part in it, working concrete cases through it. Each fault they could show is
a row below, with the fix now in the plan and the test or run that covers it.
Testbench runs are named by their ``+test=`` argument. Rows S1 to S4 come from
a second reading of the fixed plan, and rows M1 and M2 from the protocol
models. Rows P1 to P6 come from runs and tests after the RTL was written, not
from a review by other people (see the end of this page). Rows V1 and V2 come
from a review of the registered ports and the clock distribution made
against the requirements and the plan alone, apart from the work on them.
Rows E1 to E5 come from a reading of the plan of the functional patch of
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The fabric AWID was replaced by the tag. Two writes under one ID to one
       address became two fabric IDs, the fabric committed the second first,
       and local memory kept the older data while the destination kept the
       newer.
     - high
     - The fabric write keeps the device's AWID. Per-ID tag lists match each
       fabric B to the oldest waiting entry of its ID.
     - ``ordering``, message model
   * - R2
     - A narrow write into a window was refused, and an unaligned full-width
       write near a window edge was taken for a partial overlap.
     - high
     - Windows are whole 4 KB pages compared on address bits 63:12, and every
       legal AXI4 burst is mirrored with its AWSIZE and AWBURST.
     - ``windows``
   * - R3
     - A refused burst had both bits set at allocation, so its B left before
       WLAST, and retire's look-ahead read the completion record before it
       was written.
     - high
     - No write is refused for its range, the local bit is set only by the
       fabric B, and retire reads a record only after its tag is allocated.
     - ``small``, pipeline model
   * - R4
     - At full mirrored rate the PSN read of one write met the write-back of
       the previous one, and a CSR access to the PSN table waited until
       traffic stopped.
     - medium
     - The write-back comes three cycles after the read in odd cycles, a
       forward register serves the pending write-back, and a CSR access holds
       intake for one write slot.
     - ``small``, ``tables``, pipeline model
   * - R5
     - Local writes took PSNs, leaving gaps that the destination never
       acknowledged, so retire stalled for ever.
     - high
     - Only mirrored writes read and write back the PSN.
     - ``random``, both models
   * - R6
     - A 15 um band along the length holds about 3,900 um2 of cells at 57%,
       and the tracker alone needs 5,200 to 9,700 um2.
     - high
     - The tracker takes the outer bands in eight segment regions with their
       own broadcast registers, and every region is sized from its units'
       synthesized area.
     - runs place-1 and place-2, region density report
   * - R7
     - The estimated power over the outline gave 4.4 to 9% static drop at
       1.25 times peak, against 3%.
     - high
     - Three 2 um M9 straps under each bump column, M8 at a 6 um pitch along
       the length, VSS at the west column, clock gates on every wide
       register, and macros enabled only when used.
     - drop estimates of runs place-1 and place-2 (1.99% VDD, 2.17% VSS);
       sign-off's drop analysis on the routed layout misses (4.10% VDD,
       4.72% VSS, run signoff-2). The idle window at the end of every
       testbench run fails on any macro enable.
   * - R8
     - In capture the divider's gate was opened by ``test_mode``, so
       ``regs_clk`` ran at 680 ps against a 748 ps port budget.
     - high
     - The divider's gate takes ``scan_en`` as its test enable, so
       ``regs_clk`` follows ``core_clk`` only in shift.
     - sign-off timing in capture and shift, scan shift simulation
   * - R9
     - Staging kept only the 512 data bits, so partial beats reached the
       destination with unwritten bytes.
     - high
     - A full-strobe flag per beat and a 16-entry FIFO for the strobes of
       partial beats, which stops W while it is full.
     - ``strobes``
   * - R10
     - A BIST start with writes outstanding rewrote every macro and sent test
       patterns as payload.
     - high
     - BIST starts only with the port closed and the engine idle; any other
       start is refused and flagged, and BIST clears the enables.
     - ``bist``
   * - R11
     - A core reset alone cleared the staged writes but kept the PSN and the
       enable, so the first write after it went out with a PSN that was never
       acknowledged.
     - high
     - The enable bits are flops cleared by the core reset, and software
       enables a window again after setting its PSN.
     - ``resets``
   * - S1
     - The AXI4-Lite port ran on a clock divided inside the block, whose
       phase against the chip's 735 MHz clock the block cannot know, so its
       port timing could fall on the wrong edge.
     - high
     - A ``regs_phase`` input marks the core cycles that start on the chip's
       register clock edge, and the divider follows it at all times.
     - sign-off port timing on ``csr_*``, ``tables``, ``resets``
   * - S2
     - Two overlapping writes under different IDs could commit locally in one
       order while the destination applied them in PSN order, leaving the
       copies different.
     - high
     - A mirrored write is held at allocation while an earlier write under
       another ID to the same page hash still waits for its local B.
     - ``ordering``, both models
   * - S3
     - A core reset in mid-traffic left fabric B responses and
       acknowledgments arriving for writes the engine had forgotten, which
       corrupted the first fabric writes after it.
     - high
     - None in logic. The specification requires ``core_rst_n`` to be
       asserted only together with the resets of the device DMA port, the
       fabric port and the RDMA transport, which discard their outstanding
       transfers.
     - ``resets``
   * - S4
     - A toggle handshake from the TAP could read a stale toggle after a core
       reset and start BIST by itself.
     - high
     - A four-phase level request, which the core ignores after reset until
       it has seen it low.
     - ``bist``, ``resets``
   * - M1
     - A fabric B and an acknowledgment of one write reaching the entry in
       one cycle lost one of the two bits if the entry loaded only one event.
     - high
     - Both events set their own bit in the same cycle.
     - ``ordering``, pipeline model
   * - M2
     - A completion read issued in the cycle its tag was allocated returned
       unwritten data, because the register file is written a cycle later.
     - high
     - Retire reads a record only from the cycle after its allocation pulse,
       so the read reaches the register file after the write.
     - ``small``, pipeline model
   * - P1
     - The staging read collection was one OR of all eight banks, which
       synthesis grouped freely, so each read bit crossed the middle of the
       die three to four times. The global route of the 57% placement
       overflowed by 79,853 tracks, with about 2,680 staging nets over about
       3,600 tracks at x = 300 um.
     - high
     - A registered chain from east to west, one register per bank pair, so
       each read bit crosses each pair boundary once (nets across the middle
       boundary 2,698 to 1,143), and an 8-beat output queue for the longer
       return.
     - run place-2 (overflow), run place-3 (no overflow), ``workload``,
       ``strobes``
   * - P2
     - Single-cycle paths crossed the die: the core reset, the register
       access to the descriptor table, the hazard result, the BIST bus, and
       the events and idles to the east edge. Placed WNS at SS was -916 ps.
     - high
     - Registers at both ends of every crossing between zones. The core
       reset reaches every unit in four cycles through a relay mid-die, the
       later completion input reaches ``dev_bvalid`` in six cycles (the
       limit), the hazard result comes in t+3, and the tracker counts its
       pulses a cycle late, with a ready that adds the pulse of its own
       cycle.
     - run place-3 (placed WNS -39.0 ps with the reset, table and hazard
       registers; the rest, of commit 08ac606, have no placement run yet),
       ``ordering``, ``resets``, ``tables``, ``bist``, ``workload``
   * - P3
     - The workload figure over 4,096 cycles read 100.0% with 160 tracker
       entries as with 168, because an undersized tracker stalls only once
       per round trip and the window fell between two stalls.
     - medium
     - A second figure over 10,400 cycles, a whole round trip: 98.71% at 160
       entries, 100.00% at 168.
     - ``workload``, run sizing-1
   * - P4
     - ``mir_sop`` and ``mir_eop`` were unknown after reset, because they
       came from output entries that have no reset.
     - medium
     - Both are qualified by the output valid register and read 0 while the
       stream holds no beat.
     - four-state simulation (``make check-xprop``)
   * - P5
     - The register unit's table window (TBL_DATA and the held read results,
       1,024 registers) sat in the east strip, so the 256-bit table buses ran
       both ways along the south band, 26% of its wire, and detailed routing
       did not converge (route-1, route-2). Placed beside the tables, the
       window's enables crossed the die from the core side of the table
       access and cost 120 ps of setup.
     - high
     - A window unit beside the tables holds TBL_DATA, the read results and
       the done registers, and registers the register side's loads and
       writes on arrival. TBL_DATA changes one ``regs_clk`` cycle later than
       before, ahead of any read that can follow the B.
     - ``tables``, runs route-3 and signoff-2
   * - P6
     - The mirror stream left the block through the header builder's output
       multiplexer, and in run route-4 ``mir_data[229]`` passed an OAI22x1
       driving 16 fF and two buffers and missed setup by 110.8 ps against
       the 272 ps budget. On the synthesized netlist of c7d75f9 every
       device, fabric and mirror output, five register-port outputs and 73
       input bits (every register-port input among them) met logic at the
       pins.
     - high
     - Every output leaves a register through its port buffer and every
       input enters one with no logic before it. Output slices with a skid
       register serve the mirror stream, fabric AW and W and device B, and
       their readies pass one gate, the slice's load enable. The device AW
       channel and every register access take one cycle more.
     - ``make check-ports`` and its failing case; ``workload``, ``small``,
       ``ordering``, ``tables``, ``resets``; runs route-6 to route-8 and
       signoff-3
   * - V1
     - The registered ports load ``~test_mode`` into their valid and ready
       registers through D, and those registers are scan flops. In shift,
       with ``test_mode`` at 1 and ``scan_en`` at 1, SI drives them, so a 1
       shifted into ``u_fabric.u_aw_slice.out_valid`` shows
       ``mem_awvalid`` high for a 10 ns shift cycle while ``mem_aw*`` carry
       chain data, and a fabric with ``mem_awready`` high takes a write made
       of scan data. Twelve valid and ready outputs behave so, and the
       launch cycle of capture shows the last shifted value.
     - medium
     - The scan swap traces every output named ``*valid`` or ``*ready``
       back through at most a buffer or inverter, leaves the register found
       a plain flop and lists it (``reports/scan_nonscan.rpt``), and
       stitching stops if one of them is a scan flop. Their D is 0 while
       ``test_mode`` is 1, so each output is low from the first clock edge
       in test mode, and as scan flops they would have captured only 0.
       Faults behind them that need a 1 from them can no longer be tested,
       and no ATPG run has counted them. The fix runs up to stitching (run
       scan-2). The layouts and views of route-8 and before still have
       these registers on the chains, as the integration notes say.
     - ``make check-scan``, which lists the twelve as non-scan, and the
       shift simulation, which requires each output to read 0 in every
       shift cycle after the first and in the launch cycle, both passing
       on run scan-2 and failing on case ``scan_handshake_on_chain``. The
       simulation also fails on all twelve on the final netlist of
       route-8.
   * - V2
     - The macro clock lead is set on slow-corner arrivals with the macro
       buffer priced at 35 ps, and measured against the mean of the writing
       registers. The leads reached were 5 to 49 ps at SS (mean 18.8 ps, run
       route-6), about two thirds of that at FF. Hold at a macro input at FF
       is the lead plus the writer's clock-to-Q (35 to 48 ps) less the
       macros' 50 ps and 8 ps of uncertainty, so about -5.5 ps at the mean
       lead and -14.7 ps at the least, and the inputs are padded instead:
       9,605 to 12,113 hold buffers after the tree stage in route-7. On
       route-8's tree every macro led its earliest writer by -7.7 to 17.0 ps
       at FF against a need of 21.1 to 24.9 ps, and 7,793 of the tree
       stage's 10,997 hold buffers had a macro pin in their fanout.
     - medium
     - Mostly closed by the clock. The FF rule of run clock-2 is kept, and each
       macro buffer now hangs below a BUFx6f tap at the chosen net's driver, so
       the trunk sees one small pin. Hung straight on upper trunk nets, the
       buffers had slowed every register below those nets by 20 to 50 ps,
       which is what cost clock-2 its setup at global route. The leads are
       measured once the buffers hang, and a short macro's tap moves to an
       earlier net. On layout r2 one clock pin of 27 stays 2.6 ps short after
       the tree stage, 834 hold cells have a macro pin in their fanout against
       9,103 at release 1.0, and setup and hold are met after the ECO.
     - run clock-4 (layout r2); the lead report is
       ``reports/cts_macro_lead.rpt`` of every build
   * - E1
     - The frozen check counts a removed start cell under placement and an
       added register under clock_tree, and a list of the new registers
       alone would fail on the gates that the patch sweeps.
     - high
     - ``scripts/patch_report.py`` writes the exception list
       (``signoff/fanon_wme.frozen.toml``) from the patch report, every
       removed start cell and added register with its reason, and fails when
       the committed list differs. Sign-off counts no filler, so none is
       listed. Every other cell is held.
     - runs patch-1 and signoff-10 (frozen passes, 24 removed and 3 added
       allowed); ``make patch-report`` fails on a list that differs
   * - E2
     - Stitched by distance alone, a new ``core_clk`` flop could land in the
       ``regs_clk`` section of a chain, a crossing with no lockup latch.
     - high
     - Each new flop goes into its own clock's section of the chain link
       nearest it, ``core_clk`` flops before the latch and ``regs_clk``
       flops after it. The chain list and DEF are written again.
     - run patch-1: ``make check-scan`` (16 chains, one clock change each,
       spread 0.247%) and ``make scan-sim`` on the patched final netlist
   * - E3
     - The patch route can move the ``core_clk`` trunk at the east edge and
       shift arrivals on paths that the patch does not touch.
     - medium
     - Holding every other net as a special net left the router short of
       tracks, so the patch routes incrementally and the report names every
       net that moved. Every mode is timed at SS and FF before and after.
     - run patch-1 (632 nets moved, no clock net among them; worst slack of
       every mode unchanged but 0.02 ps of flow hold at a port register) and
       run signoff-10
   * - E4
     - The clock-sink movement check fails against the start's tree DEF on
       release 1.1 already, counts every new register as an added sink, and
       did not run in ``make signoff``.
     - medium
     - ``make check-patch-sinks`` compares the patched layout with the start's
       final DEF as both references and takes the patch's added registers as
       the only expected additions. It runs in ``make signoff`` and
       ``make test``.
     - runs patch-1 and signoff-10; seen to fail when one added register is
       left off the expected list
   * - E5
     - Each DRC draw judges 153 of 765 windows, so the few windows that hold
       the patch may stay unjudged.
     - medium
     - Further seeds are drawn on the released layout, and
       ``make drc-windows`` lists the windows that hold an added or removed
       cell or a rerouted net against the draws. Eight draws judged 179 of
       the 289 windows that hold the patch, all passing. Release 1.2 was not
       released and release 1.3 is laid out again, so no further draws were
       made.
     - runs signoff-10 and drc-2

Review of the later changes
---------------------------

The changes behind rows P1 to P6 moved the architecture: the registered read
collection, the registers at both ends of every crossing (with the
six-cycle completion, the four-cycle core reset, the hazard result in t+3 and
the tracker's registered count), the second workload figure, the qualified
``mir_sop`` and ``mir_eop``, the table window beside the tables, and the
registered ports. Their review was the runs and tests named in
their rows, checked against the specification's limits. The registered ports
and the clock distribution were then reviewed against the requirements and the
plan alone, which gave rows V1 and V2. The plan of the functional patch of
release 1.2 was read once against the release 1.1 records and sign-off's
frozen rules, which gave rows E1 to E5.
