Fanon-WME implementation plan
=============================

Fanon-WME is the DMA write-mirroring engine of a live-migration DPU. During
switchover every AXI4 write of the device DMA is written unchanged to local
memory, and a write that falls in a migrating window is also sent with an RDMA
header to the destination host. A write completes to the device only when the
local B response and the cumulative remote acknowledgment have both arrived,
and B responses leave in the order in which the writes were accepted. The
block is one flat level, ``fanon_wme``, in ASAP7 at 1.47 GHz (680 ps). The
chip carries two copies, one per host port. What is seen at the ports and
registers is specified in the interface specification (``interface.rst``).

Function
--------

A write is accepted from the device port (AW with an 8-bit function ID in
AWUSER, W of 512 bits with 64 strobes). The function's descriptor gives a
window (base and limit, both on 4 KB pages), a remote base, a key and a queue
pair. A legal AXI4 burst never crosses a 4 KB boundary, so a burst lies wholly
inside or wholly outside a window and no write is refused for its range. A
write is mirrored when its function is enabled and its page lies in
[base, limit]. Narrow, WRAP, FIXED and sparse-strobe bursts are mirrored like
any other. Every other write is local.

Both classes take a tracker entry and are issued unchanged, with the device's
AWID, on the fabric write master. A mirrored write also takes the next packet
sequence number (PSN) of its queue pair, is staged, and leaves on the mirror
stream with a 128-bit header (remote address = remote base + offset, key, PSN,
queue pair) and its AWSIZE and AWBURST. A local write has its remote bit set
at allocation and never touches the PSN table.

A fabric B sets the local bit of the oldest entry of its ID that still waits
for one. A cumulative acknowledgment (queue pair, PSN) sets the remote bit of
every entry of that queue pair whose PSN is not after the acknowledged one in
serial arithmetic over 24 bits: ``(ack - psn) mod 2^24 < 2^23``. The head
entry retires when both bits are set, and its B returns the device's AWID and
the fabric's BRESP.

The engine sustains one 64-byte beat per cycle (64 B x 1.47 GHz = 94.1 GB/s)
and a new write every second cycle.

Pipeline
--------

All datapath logic runs on ``core_clk``. Every macro request is registered in
its wrapper, so read data is valid three cycles after the request.

.. list-table:: Write intake
   :header-rows: 1

   * - Stage
     - Work
     - Storage
   * - I0
     - AW and W input registers at the north pins, ready registered
     - flops
   * - I1
     - descriptor read by AWUSER, enable flop sampled
     - 2 x 256x128 macros, 256 enable flops
   * - I2
     - descriptor registered, window compare on address bits 63:12
     - flops
   * - I3
     - class, remote address, PSN read by queue pair (mirrored only)
     - 256x32 macro
   * - I4
     - allocation at the tracker tail, completion record written, fabric AW
       queued, header queued
     - flops, 4 x 128x64 register files
   * - I3 + 3
     - PSN write-back (PSN + 1), three cycles after the read
     - 256x32 macro

Descriptor lookups and PSN reads fall in even cycles and PSN write-backs in
odd ones, so the single-port tables are never read and written in one cycle.
When two mirrored writes read two cycles apart, the first one's write-back
lands after the second one's read, so the second takes its PSN from the
forward register whenever the queue pairs match. The PSN read and write-back
never wait for I4. A write that finds I4 busy waits behind it with its PSN
already taken, so PSNs follow arrival order.

A mirrored write waits at I4 while an earlier write under another ID to the
same page hash (address bits 17:12) still waits for its local B. The tracker
answers the query two cycles later for every entry allocated at least one
cycle before the query, and the intercept covers the allocation two cycles
before its decision itself (allocations are never in consecutive cycles).
Same-ID writes need no hold because the fabric keeps their order.

.. list-table:: Completion, in cycles from the later of the two inputs
   :header-rows: 1

   * - Cycle
     - Remote acknowledgment
     - Local B
   * - 1
     - rack input register
     - fabric B input register
   * - 2
     - broadcast register in each tracker segment
     - tag from the ID list, broadcast register in each segment
   * - 3
     - compare and set remote bit
     - decode and set local bit
   * - 4
     - done vector registered
     - done vector registered
   * - 5
     - device B output register
     - device B output register

``dev_bvalid`` is therefore high in the sixth cycle after the later input at
the pins, against the six allowed. Retire frees at most one entry a cycle. It
keeps the completion records of the head and of the next entry in two
registers and reads them ahead. A record read is discarded and issued again
when its tag is allocated in the cycle of the read request or later, because
the register file is written one cycle after the allocation.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``fanon_wme``
     - top level, instances only
   * - ``wme_dev_ingress``
     - device AXI4 slave registers, W FIFO, B output register
   * - ``wme_intercept``
     - stages I1 to I4, class, PSN read-modify-write with its forward register,
       ordering hold
   * - ``wme_desc_table``
     - descriptor macros, enable flops, arbitration of lookup, CSR and BIST
   * - ``wme_seq_table``
     - PSN macro and its arbitration
   * - ``wme_dup``
     - W beat fan-out to fabric and staging, route FIFO
   * - ``wme_fabric_master``
     - fabric AXI4 master registers, B input register
   * - ``wme_id_order``
     - per-ID tag lists for matching fabric B responses
   * - ``wme_staging``, ``wme_stage_bank``
     - staging ring, bank arbitration, strobe store, one bank each
   * - ``wme_hdr_build``
     - header queue, header merge, mirror stream output registers
   * - ``wme_tracker``, ``wme_track_seg``
     - tracker in eight segments, each with its own broadcast registers
   * - ``wme_retire``
     - head pointer, completion read-ahead, B response
   * - ``wme_cmpl_table``
     - completion record register files
   * - ``wme_csr``
     - AXI4-Lite slave and registers on ``regs_clk``, counters and interrupt
       status on ``core_clk``
   * - ``wme_tap``
     - IEEE 1149.1 TAP and its data registers on ``tck``
   * - ``wme_mbist``
     - March C- controller and fail collection on ``core_clk``
   * - ``wme_clk_div``, ``wme_clock_gate``, ``wme_sync``, ``wme_reset_sync``
     - clock and reset cells behind wrappers
   * - ``wme_sram_*``
     - one wrapper per macro type, with the BIST multiplexer and read compare

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Arrangement
     - Use
   * - fakeram_256x128
     - 2
     - 256 words x 256 bits
     - descriptors: base, limit, remote base, key, queue pair
   * - fakeram7_64x256
     - 16
     - 8 banks x 2, a bank word is one 512-bit beat
     - staging ring, 512 beats (32 KB), beat i in bank i mod 8
   * - fakeram7_256x32
     - 1
     - 256 words
     - next PSN per queue pair
   * - fakeregfile_128x64
     - 4
     - 2 deep x 2 wide, 256 x 128
     - completion record per tag (AWID, address, length, size, burst,
       function, class)

The 256 enable bits are flops, cleared by ``core_rst_n`` and at BIST start,
so that a reset or a BIST run never leaves a window mirroring with a PSN that
the destination does not expect. Staging keeps one full-strobe flag a beat and
a 16-entry FIFO for the strobes of partial beats, which stops W while it is
full. When a write and the stream read want one bank, the write wins and the
read waits a cycle. The kit's Liberty for these macros is one typical view, so
their timing carries a 10% derate and every figure that rests on it is an
estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``core_clk``
     - port
     - 680 ps (10 ns in ``shift`` and ``tap``)
   * - ``regs_clk``
     - kit clock gate on ``core_clk`` in ``wme_clk_div``, enabled by the
       registered ``regs_phase`` input, ``scan_en`` as test enable
     - 1360 ps, rising with ``core_clk``; equal to ``core_clk`` while
       ``scan_en`` is 1
   * - ``tck``
     - port
     - 20 ns, asynchronous to both

The chip's 735 MHz register clock is divided from the core clock outside the
block, so the block cannot know its phase. ``regs_phase`` is 1 in the
``core_clk`` cycles that begin with a rising edge of that clock, and the
divider follows it at all times, through every reset, so the AXI4-Lite port is
timed on the chip's own edges. ``regs_clk`` is synchronous to ``core_clk`` and
paths between them are timed normally. Crossings from ``tck`` use two-flop
synchronizers, the BIST request is a four-phase level handshake, and the BIST
status is qualified data captured only while the synchronized acknowledge is
high. ``test_mode`` from the TAP is static.

Resets
------

Each domain has its own reset. ``core_rst_n`` and ``regs_rst_n`` pass a
two-flop synchronizer and reset the logic synchronously, because the kit has
no scan flop with an asynchronous reset. Each unit registers the synchronized
core reset once more near its loads (the tracker segments and the staging
banks each keep their own copy), so that the reset never crosses the block in
one cycle and every flop sees it three cycles after the pin. The TAP is not
scanned and resets asynchronously. Every port is idle while the logic behind
it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - every ``core_clk`` control state: intake pipeline, tracker, ID lists,
       retire, staging and header queue pointers, fabric queues, enable flops,
       counters, interrupt status, BIST controller, core side of the table
       handshake. Macro contents (descriptors, PSNs) are kept.
   * - ``regs_rst_n``
     - 8 ``regs_clk`` cycles (16 ``core_clk`` cycles)
     - AXI4-Lite slave, CTRL (PORT_OPEN to 1), IRQ_ENABLE, table command and
       data registers, ``csr_irq``, the request side of the table handshake
   * - ``tap_trst_n``
     - 1 ``tck`` cycle, asynchronous
     - TAP controller to Test-Logic-Reset, instruction to IDCODE,
       ``test_mode`` and the BIST request to 0

Eight cycles cover the two synchronizer flops and the registered copy, the three-cycle macro wrapper
pipelines that must see reset before their control state restarts, and the
handshake flops on each side. ``core_rst_n`` is asserted only together with
the resets of the device DMA port, the fabric port and the RDMA transport,
which discard their outstanding transfers. A core reset alone in mid-traffic
would otherwise leave fabric B responses and acknowledgments arriving for
writes the engine no longer knows. ``regs_clk`` keeps toggling while
``core_rst_n`` alone is asserted.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
     - ``regs_clk``
   * - ``func``
     - 0
     - 0
     - 680 ps, memory BIST at core speed
     - 1360 ps
   * - ``shift``
     - 1
     - timed input
     - 10 ns
     - 10 ns
   * - ``capture``
     - 1
     - 0
     - 680 ps
     - 1360 ps
   * - ``tap``
     - 1
     - 0
     - 10 ns
     - 20 ns

``tck`` runs at 20 ns in every mode. ``test_mode`` disables the macros, holds
the functional valids and readies low and ignores acknowledgments. In
``shift`` and ``tap`` the functional ports keep their share of the clock
(device 45%, fabric 50%, RDMA transport 40%, AXI4-Lite 55%). Sixteen scan
chains, balanced within 1%, are stitched in placement order with scan-in and
scan-out on the east edge, and a lockup latch wherever a chain passes between
``core_clk`` and ``regs_clk``. Every clock gate takes ``scan_en`` as its test
enable.

Sizing
------

A 4 KB write holds its entry from AW acceptance to retire: about 8 cycles to
its first mirror beat, 64 beats, the 7.0 us round trip counted from its last
beat (7.0 us / 680 ps = 10,294 cycles) and 5 cycles to retire, 10,371 cycles
in all. At one beat a cycle a new 4 KB write arrives every 64 cycles, so full
rate needs 10,371 / 64 = 162.05, at least 163 entries. ``TRACKER_ENTRIES`` is
rounded up to the next multiple of the eight segments, 168, and may be set to
any multiple of 8 from 64 to 224. The 24-bit serial compare holds while the
entries of one queue pair plus the age of the stalest acknowledgment stay
below 2^23 PSNs, which 224 entries leave wide open.

.. list-table:: Estimates (replaced by the run record in runs/)
   :header-rows: 1

   * - Figure
     - Estimate
     - Basis
   * - cells per tracker entry
     - about 306
     - 51,000 cells at 64 entries, 100,000 at 224
   * - cells at 168 entries
     - about 83,000
     - 51,000 + 104 x 306
   * - standard-cell area
     - about 16,000 um2
     - synthesized area of a comparable netlist, scan and taps included
   * - macro area
     - about 29,200 um2
     - kit LEF, 23 macros
   * - core area
     - about 57,300 um2
     - 29,200 + 16,000 / 0.57
   * - outline
     - about 448 x 128 um
     - 3.5:1 at 57% starting utilization

Floorplan
---------

The outline is 3.5 times as wide as it is tall and fills a channel between
the host DMA complex (north) and the RDMA transport (south). The device DMA
port is on the north edge at the west end, the fabric port on the west edge,
the mirror stream and acknowledgments on the south edge, and AXI4-Lite, TAP,
scan, clocks and resets on the east edge.

The staging banks stand in a row along the length, in the middle of the
height. Each bank is a column of its two macros (33.25 x 93.6 um). Columns
face each other in pairs across a 20 um channel, the left one mirrored (MY),
and the channel holds both banks' registers, BIST multiplexers and hold
buffers. Four pairs take about 360 um and leave a band about 15 um tall above
and below the row, a west zone and a small east zone. The west zone holds the
fabric master and ID lists at the west edge, the ingress under the device
pins, the intercept, the header builder next to the mirror pins, the
descriptor and PSN macros with their pins facing east, and the completion
register files under the device B pins. The tracker segments fill both bands
and the east zone, with the acknowledgment input register at the middle of the
south edge, so each broadcast spans the length in one registered cycle. The
registers, TAP, BIST controller, divider and reset synchronizers sit at the
east edge next to their pins.

Macros stay in R0 or MY on the manufacturing grid, with 2 um halos on their
pinless sides. Signals route on M1 to M7. Port registers sit within about
40 um of their pins, because a 306 ps port budget leaves about 330 ps inside
the block. The clock enters at the east edge and runs along a buffered trunk
on double-width, double-spacing routing. Port registers on all four edges hang
at matched depth within 30 ps of the mean, and macro clock pins are taken
about 50 ps early by tree structure, which gives their 50 ps hold at FF.

Power
-----

M1 and M2 carry the rails, M5 and M6 the core straps over logic and macros
(macro supply pins are on M4), M7 more straps, and M8 and M9 carry power only
from bumps on a 50 um pitch, VDD and VSS in alternate columns. Each rail's M9
straps lie under its bump columns as wide as the rules allow, and M8 crosses
them under each bump row. Sign-off feeds each rail at its bumps over a 20 um
pad.

The macros alone give about 100 mW at the workload (16 x 5 mW of staging,
2 x 5 mW of descriptors, 5 x 2 mW for the others), about 1.75 W/mm2 over
57,300 um2, so the logic must stay near 100 mW at the peak workload. These are
estimates, because the macro power is the figure set for the analysis, not
the kit's. The limit of 3% static drop at 1.25 times peak power is 2.4% at the
workload's power, because static drop scales with current. Every wide
register is behind a clock gate and each macro is enabled only in the cycles
that use it.

Timing budget
-------------

At SS, 0.63 V, 100 C with 5% OCV and 20 ps of setup uncertainty, a 680 ps
cycle leaves about 550 ps of logic and wire between flops. A macro read takes
about 240 ps to its register with the 10% derate (an estimate on the typical
Liberty). Each 64-bit addition or comparison gets a stage of its own. Every
broadcast that spans the length is registered in each segment.

Protocol findings
-----------------

Ordering is model-checked in two Murphi models (``protocol_models.rst``). What
they found and what had to be decided is part of this specification.

- A cumulative acknowledgment sets remote bits by serial arithmetic and is
  not remembered. An acknowledgment for a PSN that the destination has not
  applied yet (early) is trusted, and the write completes before its remote
  copy exists. The transport must never acknowledge a PSN it has not applied.
- An acknowledgment older than the oldest waiting entry of its queue pair by
  more than 2^23 minus the entries of that queue pair sets bits it must not.
  Duplicate acknowledgments and ones that a newer one covers are harmless.
- An acknowledgment and a local B for one entry in one cycle both take
  effect. Each bit has its own set term, and neither event is a priority
  choice over the other.
- A tag is offered again only after the clear of its free has taken effect,
  so an older free never clears a reallocation. The occupancy count falls
  when the clear lands.
- A completion read issued in the cycle its tag is allocated returns
  unwritten data, so the read is repeated for an allocation in the read's own
  cycle as well as in any later one.
- The forward register is needed exactly when two mirrored writes read their
  PSNs two cycles apart. Without it both take one PSN.
- Without the hold on overlapping writes under different IDs, local memory
  and the destination can end with different last writes for one page.
