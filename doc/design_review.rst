Design review
=============

The plan was reviewed against the requirements alone by reviewers who had no
part in it, working concrete cases through it. Each fault they could show is
a row below, with the fix now in the plan and the test or run that covers it.
Testbench runs are named by their ``+test=`` argument. Rows S1 to S4 come from
a second reading of the fixed plan, and rows M1 and M2 from the protocol
models.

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
       fabric B, and retire reads a record again when its tag is allocated
       after the read.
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
     - The tracker takes both bands and the east zone in segments with their
       own broadcast registers, and every region is sized from its units'
       synthesized area.
     - first placement run, region density report
   * - R7
     - The estimated power over the outline gave 4.4 to 9% static drop at
       1.25 times peak, against 3%.
     - high
     - Widest M9 straps under each rail's bumps with M8 across them, clock
       gates on every wide register, macros enabled only when used, and the
       logic held near 100 mW at peak.
     - IR run at the first placement, sign-off IR on every routed layout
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
     - The read is repeated for an allocation in the read's own cycle as
       well as any later one.
     - ``small``, pipeline model
