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

.. list-table:: Write intake, in cycles from the intercept's acceptance (A)
   :header-rows: 1

   * - Cycle
     - Work
     - Storage
   * - before A
     - AW handshake at the north pins into the AW input register, then the
       two-entry ingress queue, at least two cycles before A
     - flops
   * - A
     - the intercept takes the write into one of eight slots, in every
       second cycle only
     - flops
   * - A+1
     - descriptor read by AWUSER, enable flop sampled
     - 2 x 256x128 macros, 256 enable flops
   * - A+5
     - descriptor register, then the window compare on address bits 63:12
       and the 64-bit subtract of the offset (address - base)
     - flops
   * - A+6
     - class and offset registered, then the 64-bit add of the remote address
       (remote base + offset); PSN read by queue pair (mirrored only)
     - 256x32 macro
   * - A+7
     - remote address registered into the slot
     - flops
   * - A+9
     - PSN taken from the read data or the forward register and written into
       the slot, PSN write-back (PSN + 1) three cycles after the read
     - 256x32 macro
   * - A+11
     - slot ready seen in the registered head view, grant
     - flops
   * - A+12
     - allocation pulse from registers: tracker tail, ID lists, completion
       record, fabric AW queue, route FIFO, header queue, staging space
     - flops, 4 x 128x64 register files

A local write is ready once it is classified, so its grant comes in A+8 and
its pulse in A+9. Slots allocate in the order they were filled. A grant
blocks the next cycle's grant, so allocation pulses never come in consecutive
cycles.

Writes are taken only in every second cycle, so descriptor lookups and PSN
reads fall on one parity and PSN write-backs on the other, and the
single-port tables are never read and written in one cycle. When two mirrored
writes read two cycles apart, the first one's write-back reaches the macro
after the second one's read, so the second takes its PSN from the forward
register whenever the queue pairs match. The PSN read and write-back never
wait for the allocation. A write whose allocation waits keeps its PSN in its
slot, so PSNs follow arrival order. A register access to the PSN table takes
one intake slot away, which leaves its read cycle free.

A mirrored write waits at allocation while an earlier write under another ID
to the same page hash (address bits 17:12) still waits for its local B. The
intercept sends one query a cycle from registers, and the tracker answers a
query of cycle t in t+3 (segment broadcast register, segment match register,
gathered OR register) for every entry whose allocation pulse came in t-1 or
earlier. The intercept compares the head itself with the writes of its
allocation pulses in the three cycles before the decision, at most two of
them. Same-ID writes need no hold because the fabric keeps their order.

Tracker
~~~~~~~

The tracker holds ``TRACKER_ENTRIES`` = 168 entries in eight segments of 21
along the length. Each segment registers every broadcast on arrival
(allocation, free, local B, acknowledgment, hazard query) and keeps its own
reset copy. The acknowledgment registers are kept in several copies per
segment to split their fanout.

An acknowledgment matches an entry of its queue pair whose PSN is not after
the acknowledged one in serial arithmetic over 24 bits,
``(ack - psn) mod 2^24 < 2^23``. The match is registered per entry and sets
the remote bit in the next cycle. An entry takes at most one event of each
kind in a cycle (allocation or free, local B, registered match). The local B
and the match each set their own bit, so both take effect when they reach one
entry in one cycle. A match made in the cycle that its entry is allocated
compares the old write's fields and is dropped, and an allocation overrides a
registered match of the same cycle. The done flag of an entry is registered
with its bits.

The allocation and free pulses are registered on arrival and counted a cycle
later. The registered ready adds the allocation pulse of its own cycle to the
count. Grants never come in consecutive cycles, so every entry can be granted:
all 168 entries can hold writes, and full rate needs 163 (see Sizing).

.. list-table:: Completion, in cycles from the later of the two inputs at the pins
   :header-rows: 1

   * - Cycle
     - Remote acknowledgment
     - Local B
   * - 1
     - rack input register at the middle of the south edge
     - fabric B input register
   * - 2
     - broadcast register in each tracker segment
     - tag found, pop register in ``wme_id_order``
   * - 3
     - match register in each entry
     - broadcast register in each tracker segment
   * - 4
     - remote bit and done set
     - local bit and done set
   * - 5
     - done vector registered in retire
     - done vector registered in retire
   * - 6
     - device B output register
     - device B output register

``dev_bvalid`` is therefore high in the sixth cycle after the later input at
the pins, against the six allowed, with no cycle to spare. Retire frees at
most one entry a cycle. It reads the completion record of every allocated tag
in allocation order, up to eight ahead of the head, and keeps their AWIDs in
an eight-entry queue. A record is read only from the cycle after its
allocation pulse, which puts the read at the register file a cycle after the
record's write.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``fanon_wme``
     - top level, instances only
   * - ``wme_dev_ingress``
     - device AXI4 slave, AW input register and two-entry queue, W input
       register and FIFO, B output slice
   * - ``wme_intercept``
     - eight write slots, lookup, class, remote address, PSN read-modify-write
       with its forward register, hazard query, allocation
   * - ``wme_desc_table``
     - descriptor macros, enable flops, arbitration of lookup, CSR and BIST
   * - ``wme_seq_table``
     - PSN macro and its arbitration
   * - ``wme_dup``
     - route FIFO, beat register, W beat fan-out to fabric and staging
   * - ``wme_fabric_master``
     - fabric AXI4 master AW and W output slices, B input register
   * - ``wme_id_order``
     - per-ID tag lists for matching fabric B responses
   * - ``wme_staging``, ``wme_stage_bank``
     - staging ring, write broadcast, read collection chain, strobe store,
       output queue; one bank each
   * - ``wme_hdr_build``
     - header queue, header merge, mirror stream output slice
   * - ``wme_port_slice``
     - output register and skid register of a valid/ready channel at the
       pins
   * - ``wme_tracker``, ``wme_track_seg``
     - acknowledgment input register, tail, occupancy, hazard OR, and eight
       segments with their own broadcast registers; the core reset relay
   * - ``wme_retire``
     - head pointer, completion read-ahead, B response
   * - ``wme_cmpl_table``
     - completion record register files
   * - ``wme_csr``
     - AXI4-Lite slave with its input and output registers and the registers
       on ``regs_clk``; counters, interrupt status and the core side of the
       table access on ``core_clk``
   * - ``wme_table_window``
     - TBL_DATA words, the table read results and the done registers of the
       table access, beside the tables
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
the destination does not expect. The kit's Liberty for these macros is one
typical view, so their timing carries a 10% derate and every figure that rests
on it is an estimate.
The project's macro models (``tb/macros``) drive the read port to the inverse
of the addressed word in every cycle without a read, so a wrapper that takes
read data in any other cycle fails simulation.

At the end of every testbench run, once STATUS shows the engine idle with no
BIST running, the testbench sends nothing to any port for 64 ``core_clk``
cycles, and the models record every macro enable in that window (the chip
enable, or either port of the register file). One such enable fails the run,
because a macro must be enabled only in the cycles that read, write, serve a
table access or run BIST. The run also fails unless all 23 macro instances
report through their models.

Staging
~~~~~~~

The duplicator holds each W beat in a register until both the fabric and,
for a mirrored write, staging take it. Staging loads the beat into its write
broadcast register whenever the duplicator holds a mirrored beat and writes it
in the cycle after the handshake, with one net per bit to all eight banks.
When a write and the stream read want one bank, the write wins and the read
waits a cycle.

The read words are collected from east to west in a registered chain. Each
bank pair ORs its own word into the word of the pair east of it and
registers the result in its channel, so each read bit crosses each pair
boundary once. The banks of the pairs further west hold their read data one
cycle longer per pair, so every beat reaches the output queue seven cycles
after its read is issued. The output queue holds 8 beats, the seven-cycle
return plus one. With W waiting and every ready high, the first beat of a
mirrored write is at ``mir_valid`` 12 cycles after its allocation pulse:
route into the duplicator, beat register and staging write handshake, read
issue, seven cycles of return, output queue, and the output register of the
header builder.

Staging keeps one full-strobe flag per beat and a 16-entry FIFO for the
strobes of partial beats. Both are written from the write broadcast register.
The staging ready drops once 15 partial strobes are held, which keeps an entry
for the push still in the register, and then holds back every beat, not only
partial ones.

Memory BIST
~~~~~~~~~~~

``wme_mbist`` at the east edge runs March C- on all 23 macros at once through
one bus (run, clear, write, read, address, value). The bus leaves the
controller from registers and is registered again on arrival at each table
and at each staging bank. The sweep runs over 256 addresses, and a macro of
fewer words takes only the addresses it holds. A run is 2,560 operations at
one a cycle, one start cycle and an eight-cycle drain before the fail flags
are taken, about 2,570 ``core_clk`` cycles. The unit idles are registered at their sources and again
on arrival at the controller, so a start sees them all from one cycle.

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
high. ``test_mode`` from the TAP is static. The BIST request and
``test_mode`` leave the TAP from registers on the falling edge of ``tck``, and
the bound of one ``core_clk`` period on the crossing counts from that edge.

Clock distribution
~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the east edge, 98.5 um up, and one tree built over the
whole clock carries it west along the length. The tree buffers (BUFx4 to
BUFx12f, with a BUFx16f at the root) are SLVT cells, and every net above the
leaves is routed at double width and double spacing on M4 to M7. Gated and free
branches are balanced together, so ``regs_clk`` arrives with ``core_clk``.

The clock gates are the leaves of the tree. Synthesis gives one gate to each
enable, and the registers of one enable can lie far apart: on the placement of
release 1.0, 219 gates had two to four buffer levels below them, with their 16
registers up to 339 um apart, and the divider's gate drove 221 ``regs_clk``
registers spread over 395 um. The builder balanced the whole tree to those
branches. Before the tree is built, every gate whose registers span more than
30 um (half the perimeter of their box) is split by recursive halving along the
longer side, and each group gets a copy of the gate beside it, with the same
clock, enable and test enable. All gates then become ICGx2 SLVT cells, which
drive their registers without a buffer below them. The divider's gate stays
whole, since with copies of it the equivalence check of the final netlist
paired none of the registers behind them, and ``regs_clk`` keeps its tree
below that gate.

Each macro's clock pins have a BUFx12f of their own beside them, fed through a
BUFx6f tap that stands beside the driver of a tree net. The net is chosen at
FF from the earliest writing register of the macro: its clock and clock-to-Q
must lead the macro's clock by the macro's 50 ps of hold, the 8 ps of hold
uncertainty and 5 ps of margin. Hung straight on upper trunk nets after the tree
was balanced, the macro buffers and their wires slowed every register below
those nets by 20 to 50 ps (run clock-4), so the trunk now sees only the tap's
input. Once the buffers hang, the leads are measured, and the tap of a macro
still short of its need moves to a net within 200 um that arrives earlier by
the shortfall. Six register file pins on one leaf buffer (160 fF) came 150 to
290 ps late and broke hold (route-2).

After the tree is built, registers, latches and clock gates keep their places.
Repair and legalization in the later stages move only new and resized cells,
and ``make check-sink-moves`` compares the final layout with the one written
right after the tree (``cts_tree.def``). Hold repair may use the kit's delay
cells (HB1xp67 to HB4xp67), each of which replaces two to four BUFx2.

The ECO's repair stops where a round no longer gains enough. A flip-flop that
is then still within 5 ps of setup takes a delayed copy of its clock: it moves
from its leaf net to a BUFx2 of its own on that leaf, which adds about 30 ps
at SS and under 18 ps at FF (``flow/skew.tcl``). It qualifies only where its
hold at D and SI keeps 22 ps and the paths that it launches keep 50 ps, in
every mode. The table window's write-data registers need it most, since their
``regs_clk`` leaves arrive about 60 ps ahead of the ``core_clk`` register in
the east zone that launches their paths (run route-14).

A lockup latch takes ``core_clk`` ungated, also where the register that sends
to it is behind a clock gate. Every gate is open while ``scan_en`` is 1, and in
the other modes the latch feeds only scan inputs. Nine of the sixteen latches
stand in the east strip behind gates whose other registers lie up to 450 um
away, and clocked through those gates their branches crossed the die twice.

The port registers of each edge are checked as a group at every stage
(``reports/STAGE_clock_groups.rpt``, or ``flow/clock_report.tcl`` for any
stage's database and mode). Each register must lie within 25 ps of its group's
mean at both corners in every mode. Sign-off allows 34 ps (5% of the period)
from the mean of all registers, and the rest is kept for the difference between
the flow's extraction and sign-off's. The arrivals are the same in all four
modes, and only the sets of port registers differ.

.. list-table:: Clock arrival at SS on the extracted wires of layout r2, run clock-4 (ps)
   :header-rows: 1

   * - Registers
     - Count
     - Mean
     - Largest distance from the group mean
     - Largest distance from the clock mean
   * - all of ``core_clk``
     - 44,805
     - 382.3
     - 23.4
     - 23.4
   * - north (``dev_*``)
     - 698
     - 383.7
     - 13.7
     - 15.1
   * - west (``mem_*``)
     - 691
     - 375.7
     - 16.7
     - 16.2
   * - south (``mir_*``, ``rack_*``)
     - 747
     - 377.7
     - 15.2
     - 12.1
   * - east (``regs_phase``, ``scan_*``)
     - 17
     - 381.2
     - 9.4
     - 10.5
   * - ``csr_*`` on ``regs_clk``
     - 103
     - 379.5
     - 7.1
     - 11.3

At FF the mean is 257.2 ps and no port group spreads more than 12.2 ps. The clock pin slew is at most 49.4 ps at
SS, and sign-off read 35.4 ps at the typical corner against its 60 ps (run signoff-8).

Resets
------

Each domain has its own reset. ``core_rst_n`` and ``regs_rst_n`` pass a
two-flop synchronizer at the east edge and reset the logic synchronously,
because the kit has no scan flop with an asynchronous reset. The synchronized
core reset then passes a relay register in tracker segment 0, near the middle
of the length, and a register in each unit near its loads (every tracker
segment, staging bank and collection register keeps its own copy). No reset
wire therefore spans the block in one cycle, and the core reset reaches every
unit four ``core_clk`` cycles after the pin, on assertion and on release, all
units in the same cycle. ``regs_rst_n`` is used as its synchronizer gives it,
beside ``wme_csr``, two ``regs_clk`` cycles after the pin. The TAP is not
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
     - AXI4-Lite slave, CTRL (PORT_OPEN to 1), IRQ_ENABLE, table command
       register, ``csr_irq``, the request side of the table handshake.
       TBL_DATA is kept.
   * - ``tap_trst_n``
     - 1 ``tck`` cycle, asynchronous
     - TAP controller to Test-Logic-Reset, instruction to IDCODE,
       ``test_mode`` and the BIST request to 0

The registers on the reset path delay the reset but never shorten it, so
every unit is held in reset for as many cycles as the pin. What the length
must cover is the valid flops that have no reset of their own and clear only
once their source is held in reset. The longest such chain is the read return
of bank pair 0 (five return stages and the slice register behind the reset
read select), which is clear seven cycles into the reset. The macro wrapper
pipelines and the BIST compare clear in three. Eight ``core_clk`` cycles
therefore leave one to spare. The register side has no such chain, so one
``regs_clk`` cycle at the logic would clear it, and the minimum of eight is
kept. ``core_rst_n`` is asserted only together with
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

``tck`` runs at 20 ns in every mode. In the three test modes the tester drives
``tck``, and ``core_clk`` in ``shift``, high for the last 20% of each vector,
and the constraints give them that waveform. ``scan_en`` in ``shift`` has the
scan ports' budget (40% of 10 ns) and is timed to every SE pin and clock-gate
test enable. In ``capture`` it is held at 0, since the capture procedure
changes it only in shift vectors, a whole shift period before the launch edge
and after the capture edge, which launch and capture at 680 ps (see the
integration notes). ``test_mode`` disables the macros, holds
the functional valids and readies low and ignores acknowledgments. In
``shift`` and ``tap`` the functional ports keep their share of the clock
(device 45%, fabric 50%, RDMA transport 40%, AXI4-Lite 55%). Sixteen scan
chains, balanced within 1%, are stitched in placement order once the clock
tree is built, one clock leaf at a time, with scan-in and scan-out on the east
edge, and a lockup latch wherever a chain passes between ``core_clk`` and
``regs_clk``. A shift hop then needs hold padding only where it passes to
another leaf (run route-5). Every clock gate takes ``scan_en`` as its test
enable.

Sizing
------

A 4 KB write is counted in the tracker from the second cycle after its
allocation pulse to the cycle after its ``dev_bvalid``. With every ready high
that is 12 cycles to its first mirror beat, 63 more to its last, the 7.0 us
round trip counted from the last beat (7.0 us / 680 ps = 10,294 cycles) and 6
cycles to ``dev_bvalid``, 10,375 cycles in all. At one beat a cycle a new 4 KB
write arrives every 64 cycles, so full rate needs 10,375 / 64 = 162.1, at
least 163 entries. ``TRACKER_ENTRIES`` is rounded up to the next multiple of
the eight segments, 168, and may be set to any multiple of 8 from 64 to 224. The 24-bit serial compare holds while the entries of one queue pair plus
the age of the stalest acknowledgment stay below 2^23 PSNs, which 224 entries
leave wide open.

The workload run measures the beat rate over 4,096 cycles and again over
10,400 cycles, a whole round trip. Only the second can tell an undersized
tracker, which stalls once per round trip (run sizing-1, RTL of commit
cccada7).

.. list-table:: Beat rate of ``+test=workload`` (run sizing-1)
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - 4,096 cycles
     - 10,400 cycles
   * - 160
     - 100.0%
     - 98.71%
   * - 168
     - 100.0%
     - 100.00%

.. list-table:: Estimates against the block as built
   :header-rows: 1

   * - Figure
     - Estimate
     - As built
     - Run
   * - synthesized cells at 168 entries
     - about 83,000 (51,000 + 104 x 306 per tracker entry)
     - 108,101 at commit ae31eae, 110,663 at commit 08ac606
     - place-3, synthesis
   * - macro area
     - about 29,200 um2
     - 29,181 um2
     - floorplan
   * - standard cells with scan flops and taps
     - about 16,000 um2
     - about 22,900 um2
     - place-3
   * - core
     - about 57,300 um2
     - 498.4 x 139.3 um, 69,440 um2
     - place-3
   * - die
     - about 448 x 128 um
     - 502.7 x 143.6 um, ratio 3.500
     - place-3

The specification estimates about 81,000 cells. The block as built has a
third more, for three reasons that the per-entry scaling of the estimate did
not hold. The 23 macro wrappers register every request and their read data
(about 9,600 flops, most of them in the 16 staging wrappers). Staging carries
the registered collection chain, its 8-beat output queue and the write
broadcast register (42,557 cells with its macros at commit 08ac606). The
tracker at 168 entries, with the broadcast registers of its segments, has
25,465 cells. The count was neither padded toward the estimate nor cut to it.
Lowering ``TRACKER_ENTRIES`` to the next multiple of 8 below 168 would not hold
full rate.

Floorplan
---------

The die is 502.7 x 143.6 um (core 498.4 x 139.3 um, ratio 3.500, run
place-3) and fills a channel between the host DMA complex (north) and the
RDMA transport (south). Its core is the macros' area plus the synthesized
cells at 57% utilization, with every flop counted as its scan cell and the
taps included (56.99% in place-3). The floorplan script sizes the outline and
every zone from each unit group's synthesized area, and holds each group in an
exclusive placement region during global placement. The regions are removed
after it, so that repair and clock buffers can go where their nets run.

.. list-table:: Zones and regions, west to east
   :header-rows: 1

   * - Region
     - Contents
     - Placement
   * - west
     - fabric master, ID lists, ingress, intercept, duplicator, header
       builder, retire, the tables, the register unit's window on the tables,
       and the staging logic that serves every bank (write broadcast register,
       strobe store, full flags, output queue), and the tracker's gathered
       hazard hit, which is moved beside the intercept's cells that read it
       once global placement has run (runs route-11 to route-13)
     - the west end of the core, plus the west ends of both outer bands when
       its rows fall short
   * - pair0 to pair3
     - the logic of one bank pair: wrapper registers, BIST bus registers and
       the pair's collection register
     - the 20 um channel between the pair's two bank columns, and a strip
       above and below the pair grown a row at a time to its area
   * - bus
     - staging cells whose neighbours lie in two pairs, or in a pair and the
       west zone
     - one-row strips along both sides of the staging row
   * - segment0 to segment7
     - one tracker segment each, in order along the length
     - slices of the outer bands from the end of the west zone to the east
       strip, each as long as its area needs
   * - free box
     - the acknowledgment input register
     - 24 um at the middle of the south edge, next to the ``rack_*`` pins
   * - east
     - registers, TAP, BIST controller, divider, reset synchronizers
     - a strip along the east edge next to their pins

The staging banks stand in a row along the length, centred in the height.
Each bank is a column of its two macros (33.25 x 46.8 um each), which stand
0.096 um apart, two M4 pitches, because their obstructions are wide shapes and
want 0.072 um from each other and from the wires on the upper macro's lowest
pins. Columns face each
other in pairs across a 20 um channel, the left one mirrored (MY), and the
pairs stand 4 um apart, twice the halo. The four pairs take 358 um of the
length. The descriptor and PSN macros sit flush with the south edge of the
west zone with their pins facing east (MY), and the four completion register
files flush with its north edge under the device B pins, in pairs facing each
other. Every macro origin is snapped so that each signal pin lies on a track
of its layer (0 of 23 macros off track in place-2), and so that the first M5
track lies 0.020 um outside the pin edge with the next one inside closed by a
narrow M5 obstruction, and every M5 strap 0.15 um off the edge: a via dropped
on a track over the pin column reaches the macro's own supply rails and
obstruction (route-1 had 363 violations at one register file from this).
Soft blockages keep the
first 4 um of each bank channel's mouth for the wires that turn into it.

No pin faces a macro that stands flush with its edge, since global routing
takes such wires round the macro (run route-5). The device B pins are on the
north edge just west of the completion register files and the other device
pins east of them, the fabric port on the west edge, the mirror stream on the
south edge west of the descriptor tables, the acknowledgment pins within 10 um
of the middle of the south edge, and AXI4-Lite, TAP, scan, clocks and resets
on the east edge. Pins are on M4 and M5.

Macros stay in R0 or MY, with 2 um halos. Signals route on M1 to M7, and
global routing keeps 15% of the horizontal layers M2, M4 and M6 free, without
which the detailed route of the registered ports' netlist did not close (run
route-6). Each port buffer is placed at its pin and the register that it
serves beside it, so a 306 ps port budget leaves about 330 ps inside the
block for a few microns of wire. The clock enters at the east edge, and
its tree is described under Clock distribution.

Power
-----

The limit of 3% static drop at 1.25 times peak power is 2.4% at the workload's
power, because static drop scales with current. Sign-off judges it at the
typical corner (0.7 V), on the power of the final netlist in the workload run
with 5 mW added to each staging and descriptor macro and 2 mW to the others,
and feeds each rail at points on its M9 straps under the chip's bumps. At the
workload of run signoff-2 the block draws 296.9 mW, 4.0 W/mm2 over the die.
The macros draw 211 mW of it, the Liberty figure plus the added one, and each
completion register file 10.0 mW on 8.4 x 33.6 um (36 W/mm2). The four
register files stand side by side at the north edge of the west zone
(x = 77 to 127 um), so their 40 mW sets the worst drop of the block. Every
wide register is behind a clock gate and each macro is enabled only in the
cycles that use it.

Grid
~~~~

.. list-table:: Supply straps
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - M1, M2
     - cell rails, 0.018 um
     - every row
   * - M5
     - 0.12 um, 5.4 um pitch per rail
     - core, over logic and macros
   * - M6
     - 0.288 um, 5.4 um pitch per rail
     - core
   * - M7
     - 0.544 um, 10.8 um pitch per rail
     - core
   * - M5
     - one more strap of a rail, 0.12 um
     - at each row end whose nearest strap of that rail is more than 1.35 um
       away, at the core's edges and at every macro
   * - M5, M6, M7
     - same widths, 2.7 um pitch per rail
     - over each completion register file, in place of the core straps
   * - M8
     - 2 um, VDD and VSS alternating 1 um apart, 6 um pitch per rail
     - whole core
   * - M9
     - 2 um, VDD and VSS alternating 1.125 um apart, 6.25 um pitch per rail
     - whole core

Where a rail's last M5 strap stops more than a quarter pitch (1.35 um) short
of the end of a row, one more strap of that rail is placed 0.36 um inside the
row end, or beside the other rail's strap where that spot is taken. This
holds at the core's edges and at every macro, 30 straps on the present
floorplan, and M7 gets the same at the core's edges only. Without these
straps a cell rail (0.018 um on M1 and on M2, about 28 ohm/um together) could
run 5 um from a row end beside a macro to the nearest via stack of its rail,
and the clock tree puts its strongest buffers at the ends of the bank
channels (run grid-2). The macros' supply pins are on M4, under the M5
straps. M8 and M9 carry power only, and 2 um is the widest wire that the deck
allows on them, so a rail covers a third of each layer. Its sheet resistance
across M8 (along the length) is 1.2 ohm a square and across
M9 (across the height) 1.25 ohm a square, from 0.401 ohm a square of metal.

The block lies under 10 columns and 3 rows of the chip's bumps at a 50 um
pitch, centred on the die: the first column is 29.7 um from the west edge
and the first row 22.8 um from the south edge. The rails take the bumps in
a checkerboard, VDD at the south-west bump, 15 bumps each, so every column
and every row holds both rails and no point of the die is more than about
50 um from a bump of either. The M9 pitch divides the bump pitch and the
straps stand a quarter pitch off the bump centres, so each 20 um pad covers
three straps of its own rail at the same places in every column. Sign-off
feeds five points along each of them, 225 a rail (``signoff/fanon_wme.toml``,
checked against the grid stage by ``make check-sources``).

The first grid of the routed layout had the rails in alternate columns, with
M9 only under the bump columns (three 2 um straps per rail every 100 um,
6.7 ohm a square across the height) and the register files under the core
straps. The lateral spread between columns of one rail 100 um apart and the
stack of thin straps over the register files gave 4.10% on VDD and 4.72% on
VSS at sign-off (run signoff-2). Run grid-1 breaks that drop down by layer
and region and derives the present grid from it:

- the M9 mesh over the whole core cuts the sheet resistance across the
  height from 6.7 to 1.25 ohm a square, and the checkerboard halves the
  distance along the length to the next bump of a rail, which together bring
  the drop away from the register files from about 2.5% to 1.5% or less;
- each register file draws its 14 mA through the straps that cross it and
  their vias to its M4 pins. At the core pitch that is two VDD M5 straps,
  one VSS M5 strap and about one M7 strap of each rail, which cost 7 mV
  (VDD) and 13 mV (VSS) between M8 and the M4 pins. The straps of the
  register file grid at half the pitch cost about 2 mV.

The rest of the drop at the register files, about 14 mV, is the spread along
M8 from the bump of each rail at the near end of the row of register files
(x = 79.7 um for VSS, 129.7 um for VDD) to its far end. M8 is at its widest.
Moving the bump rows north by up to the pad's margin gained at most 0.15%,
and moving the columns east or west made one rail worse.

.. list-table:: Signal tracks taken by supply straps (``scripts/grid_tracks.py`` on the placed DEF)
   :header-rows: 1

   * - Layer
     - whole die, first grid
     - whole die, grid of grid-1
     - whole die, present grid
     - over the register files, first grid
     - over the register files, grid of grid-1
     - over the register files, present grid
   * - M5
     - 6.47%
     - 6.57%
     - 7.51%
     - 7.4%
     - 12.3%
     - 13.2%
   * - M6
     - 13.80%
     - 13.77%
     - 13.83%
     - 14.7%
     - 15.1%
     - 15.1%
   * - M7
     - 11.19%
     - 11.73%
     - 11.88%
     - 11.3%
     - 35.4%
     - 35.8%

The first two grids are those of run grid-1 and the present one that of run
grid-2, each on the placement of its run. M2 to M4 lose nothing to either
change. The register file box is x = 77.3 to 127.2 um, y = 109.6 to 143.2 um,
channels included. The global route of the grid of grid-1 ended with no
overflow, as that of the first grid did (run grid-1).

Estimate
~~~~~~~~

``make ir-estimate`` estimates the drop after placement in two steps, or on
the database of a later stage named by ``FLOW_IR_STAGE`` (``final``, say),
whose clock tree then draws too. The router's timer gives the power of every
instance at the typical corner, with the workload activity of the last whole
sign-off run (``build/signoff/fanon_wme/activity/activity.tcl``, or the file
named by ``FLOW_ACTIVITY``) on every pin that it names, on extracted wires at
the routed stages and on estimated ones before. Clock gates would pass the
full clock rate to their registers under ideal clocks, so their clock arcs
are cut for this step and the registers behind them take the gated rate of
the workload. OpenROAD's solver, which sign-off runs, then takes that power
with the macro figures added, the kit's sheet and cut resistances and
sign-off's feed points, and writes the worst pin of each rail, the pin
voltages and a drop map of each layer (``reports/ir.rpt``, ``ir_VDD.csv``,
``ir_VDD_M5.csv`` and so on, ``ir_map.png``). The last step prints the worst
pin of each rail with the drop reached on each layer in its 2 um square, and
fails when a rail is over 2.4% or a voltage file is missing or empty.

The placed layout has no clock tree, which draws 26 to 28 mW in the final
one, so the estimate at placement reads a few percent low. On route-8's
final layout the estimate read 2.37% and 2.76% against sign-off's 2.36% and
2.67%, and with sign-off's power table (``FLOW_POWER_TABLE``) it read what
sign-off read, at the same pins (run grid-2).

.. list-table:: Static drop at the workload, against the limit of 2.4%
   :header-rows: 1

   * - Layout, grid
     - Power
     - VDD
     - VSS
     - Run
   * - route-3, first grid, sign-off
     - 296.9 mW
     - 4.10%
     - 4.72%
     - signoff-2
   * - route-3 placement, first grid, estimate
     - 268.7 mW
     - 3.92%
     - 4.60%
     - grid-1
   * - fresh placement, first grid, estimate
     - 273.5 mW
     - 3.94%
     - 4.64%
     - grid-1
   * - fresh placement, grid of grid-1, estimate
     - 274.7 mW
     - 2.34%
     - 2.15%
     - grid-1
   * - the same layout finished, grid of grid-1, estimate
     - 299.6 mW
     - 2.37%
     - 2.36%
     - grid-1
   * - the same layout finished, grid of grid-1, sign-off's ir check alone
     - 301 mW
     - 2.36%
     - 2.39%
     - grid-1
   * - route-8 finished (f17), grid of grid-1, sign-off
     - 300 mW
     - 2.36%
     - 2.67%
     - signoff-3
   * - the same, estimate with sign-off's power
     - 300.3 mW
     - 2.36%
     - 2.67%
     - grid-2
   * - the same, estimate with extracted wires
     - 300.9 mW
     - 2.37%
     - 2.76%
     - grid-2
   * - route-8's placement with the row-end straps, estimate with sign-off's power
     - 300.3 mW
     - 2.25%
     - 2.29%
     - grid-2
   * - fresh layout, present grid, global route, estimate
     - 295.0 mW
     - 2.24%
     - 2.22%
     - grid-2
   * - the same layout finished, estimate with extracted wires
     - 305.3 mW
     - 2.26%
     - 2.29%
     - grid-2
   * - the same layout finished, sign-off's ir check alone
     - 304 mW
     - 2.26%
     - 2.29%
     - grid-2

The worst points of both rails are now at the register files: a file's M4
pins on VDD and the BUFx12f clock buffer between files 2 and 3 on VSS. About
13 mV of the 16 mV there arrive through M8 from the bumps, which no strap
below M8 can shorten, so the aim of 2.0% is not reached. Away from the
register files sign-off reads 1.94% or less (run grid-2).

Timing budget
-------------

At SS, 0.63 V, 100 C with 5% OCV and 20 ps of setup uncertainty, a 680 ps
cycle leaves about 550 ps of logic and wire between flops. A macro read takes
about 240 ps to its register with the 10% derate (an estimate on the typical
Liberty). Each 64-bit addition or comparison gets a stage of its own. A path
between two zones has a register at each end and no logic on the wire
between them. Runs place-2 and place-3 showed such paths failing by up to
916 ps when they had logic at either end. This covers
the core reset (relay and unit copies), the register access to the tables
(request, done and result), the hazard query and result, the BIST bus, the
port control, the events to the counters and the idles to the BIST
controller. Every broadcast that spans the length is registered in each
segment.

Port registers
~~~~~~~~~~~~~~

Every output of the device, fabric, mirror stream and register ports is
driven by a register through nothing but its port buffer, and every input of
these ports and of the acknowledgment goes to the D pin of a register with no
logic before it. A port path inside the block is then one register, its port
buffer and the wire between them. Scan, TAP, clock and reset pins are outside this rule, and
``tap_tdo`` leaves from a register on the falling edge of ``tck``. Test mode
reaches the outputs through the D pins of their registers. ``csr_bresp`` and
``csr_rresp`` are tied to OKAY and have no path to time.

A valid input is registered as it arrives, together with its fields, and the
handshake is formed a cycle later from a copy of the ready that the port
showed in that cycle. Each ready therefore leaves room for a transfer that
may still be on its way. The device AW channel gains an input register in
front of its two-entry queue, which adds one cycle, and the device W channel
keeps its input register and FIFO. The AXI4-Lite inputs load into input
registers in every cycle, so a register access takes one ``regs_clk`` cycle
more, and each of its readies is high in at most every second cycle.

A ready input of a channel that the block drives must act in the cycle it
arrives. It is the one exception to the rule, and it passes exactly one gate,
the load enable of the channel's register slice, before the slice's
registers or their clock gates. The slice (``wme_port_slice``) holds the
output register that drives the pins and one skid register, so it moves one
transfer a cycle and holds two, as the queues it replaced did. Its next
states are formed from registers alone for a taken and for a kept transfer,
and the ready only picks one of each pair. These terms are kept nets in the
RTL, because synthesis would otherwise fold the ready into them. A clock gate
is clocked about 100 ps ahead of the registers that the port budget counts
from, and its latch needs about 43 ps of setup (run route-10), so the fabric
AW slice and the mirror stream slice take no clock gates (``CLOCK_GATES`` at 0,
and synthesis gates none of their registers). Their wide registers then take
whole next values for a taken and a kept output, as the narrow slices do, and
the ready picks one of each pair. Where synthesis judges a ready late, it may
build a pick as an AND2 into the B pin of an AO21; the step after synthesis
(``scripts/join_ready_picks.py``) joins each such pair into one AO22, and stops
on a ready that meets two gates in any other form. Every check of the
synthesized netlist, its equivalence check among them, reads it after that
step.

.. list-table:: Ready inputs and the registers they reach through one gate
   :header-rows: 1

   * - Port
     - Registers
   * - ``dev_bready``
     - device B slice in ``wme_dev_ingress``
   * - ``mem_awready``, ``mem_wready``
     - fabric AW and W slices in ``wme_fabric_master``
   * - ``mir_ready``
     - mirror stream slice in ``wme_hdr_build``
   * - ``csr_bready``, ``csr_rready``
     - ``csr_bvalid`` and ``csr_rvalid`` with their pending flags in
       ``wme_csr``

``make check-ports`` holds the synthesized netlist to this rule, and fails
on an output whose driver is not a flip-flop through buffers and inverters,
and on an input that reaches anything but the data or scan pins of
flip-flops, the clock gate enable of its own input register, or, for the
readies above, one gate before these.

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
  unwritten data. Retire therefore reads a record only from the cycle after
  its allocation pulse.
- The forward register is needed exactly when two mirrored writes read their
  PSNs two cycles apart. Without it both take one PSN.
- Without the hold on overlapping writes under different IDs, local memory
  and the destination can end with different last writes for one page.

RTL freeze
----------

The RTL is frozen at commit c7d75f9, which placed the register unit's table
window beside the tables (review row P5). A later RTL change needs a reason
from a report, a review row or a failing test, and is listed here with it.

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 20 40 40

   * - Change
     - Reason
     - What changed
   * - Registered ports (review row P6)
     - In run route-4 ``mir_data[229]`` left the block through the header
       builder's output multiplexer (an OAI22x1 driving 16 fF) and two
       buffers, and missed setup by 110.8 ps against the 272 ps budget. The
       port check on the synthesized netlist of c7d75f9 then found every
       device, fabric and mirror output and five register-port outputs
       behind logic, and 73 input bits before logic.
     - Output slices on the mirror stream, the fabric AW and W channels and
       the device B channel. An AW input register in the device port, and
       valid inputs registered as they come in the device, fabric, mirror
       and register ports. Input and output registers for every handshake
       of the register port. Test mode moved into the D pins of the port
       registers.
   * - Duplicator's WLAST check
     - With the registered ports ``+test=resets`` failed on this assertion.
       After a core reset alone in mid-traffic, a beat that the device port
       took in the first cycles after the pin reached the duplicator a cycle
       before the reset did.
     - The assertion is off from the cycle the reset reaches the unit's
       input, a cycle before its own reset register.
   * - BIST-end interrupt and revision 2 (release 1.2)
     - A boot-time BIST run started through the TAP was followed by polling
       STATUS on the register port. An interrupt ends the poll. The ID
       register and IDCODE must tell the patched layout from release 1.1.
     - IRQ_STATUS bit 2 BIST_END, set in the ``core_clk`` cycle in which a
       BIST outcome is latched (``outcome`` of ``wme_mbist``), W1C like bits
       1:0. IRQ_ENABLE bit 2. ID 0x574D_4502, IDCODE default 0x2057_A001.
       The change is patched into release 1.1's routed layout, not laid out
       again (see Functional patch).
   * - Remote offset from the base's page (release 1.3)
     - A window base written with nonzero bits 11:0 moved every mirrored
       write of the window up to 4,095 bytes low at the destination, since
       the offset subtracted the whole base while the window compare used
       its page.
     - The intercept keeps the base's page alone, and the offset is the
       address minus that page.
   * - Tracker ready at the last entry (release 1.3)
     - With writes offered five cycles apart the tracker stopped at 167 of
       168 entries, since the registered ready always left room for an
       allocation pulse that may still be on its way.
     - The ready adds the pulse of its own cycle to the count. Grants are
       never in consecutive cycles, so that pulse is the only allocation the
       count has not seen when the next grant is decided.
   * - TAP update edge (release 1.3)
     - The instruction, ``test_mode`` and the BIST request changed at the
       rising edge of ``tck`` that leaves Update-IR and Update-DR, half a
       ``tck`` after IEEE 1149.1 has them change.
     - The three registers are loaded at the falling edge of ``tck`` in
       Update-IR, Update-DR and Test-Logic-Reset. The crossings of
       ``test_mode`` and the BIST request count from that edge.
   * - ENGINE_IDLE with W beats ahead of their AW (release 1.3)
     - W beats that the device sent ahead of an AW that the closed port
       refused held ENGINE_IDLE low, so step 1 of the BIST handshake never
       ended and every BIST request was refused.
     - The device port's idle leaves out the W FIFO. A beat whose AW has
       been taken keeps the intercept or the duplicator busy until it
       leaves, and beats ahead of their AW wait in the FIFO, which the BIST
       does not touch.
   * - Ungated slices pick whole next values (release 1.3)
     - In run route-10 ``mem_awready`` and ``mir_ready`` missed the setup of
       their slices' clock gates by 33.9 and 7.6 ps at SS. Synthesis then
       left the two slices ungated, and the port check of the synthesized
       netlist found both readies two gates before the registers: the pick
       of the load enable, then the hold multiplexer.
     - ``wme_port_slice`` takes ``CLOCK_GATES``; at 0 its wide registers
       take whole next values for a taken and a kept output, and the ready
       picks one of each pair. The fabric AW slice and the mirror stream
       slice set it to 0.

.. list-table:: Ports that fail the port check, by interface
   :header-rows: 1

   * - Interface
     - Outputs, failing of all (c7d75f9)
     - Inputs, failing of all (c7d75f9)
     - With registered ports
   * - device (``dev_*``)
     - 11 of 11: ``dev_awready``, ``dev_wready`` and ``dev_bvalid`` behind
       the test mode gate, ``dev_bid`` and ``dev_bresp`` behind the B queue
       multiplexer
     - 3 of 678: ``dev_awvalid`` and ``dev_wvalid`` into the handshake
       gate, ``dev_bready`` into the queue pointer and count
     - none of 689
   * - fabric (``mem_*``)
     - 678 of 678: ``mem_aw*`` and ``mem_w*`` behind the queue multiplexers,
       ``mem_awvalid``, ``mem_wvalid`` and ``mem_bready`` behind the test
       mode gate
     - 3 of 11: ``mem_awready`` and ``mem_wready`` into the queue pointers
       and counts, ``mem_bvalid`` into the handshake gate
     - none of 689
   * - mirror (``mir_*``, ``rack_*``)
     - 712 of 712: ``mir_data``, ``mir_strb``, ``mir_hdr``, ``mir_size`` and
       ``mir_burst`` behind the output multiplexer, ``mir_sop`` and
       ``mir_eop`` behind the valid qualifier, ``mir_valid`` behind the test
       mode gate
     - 2 of 34: ``mir_ready`` into the queue pointer and count,
       ``rack_valid`` into the test mode gate
     - none of 746
   * - registers (``csr_*``)
     - 5 of 42: ``csr_awready``, ``csr_wready``, ``csr_arready``,
       ``csr_bvalid`` and ``csr_rvalid`` behind the gates that take the
       test mode
     - 65 of 65: every input into the hold multiplexers of the address and
       data registers or the handshake gates
     - none of 107

The figures come from ``make check-ports`` on the synthesized netlists of
c7d75f9 and of the registered ports. The constant ``csr_bresp`` and
``csr_rresp`` count among the outputs and pass in both.

Functional patch
----------------

Release 1.2 is release 1.1's routed layout (commit f683276) with the
BIST-end interrupt and revision 2 patched in. Its stage runs from commit
6801362, where ``make`` rebuilds the start from release 1.1's own files,
checks that its final DEF equals release 1.1's, and patches it. The scripts
(``flow/patch.tcl``, ``flow/patch_timing.tcl`` and ``scripts/patch_*.py``) stay
in the tree but are outside the build: release 1.3 changes four units and the
test timing, and is laid out again from its synthesized netlist. The patch
runs in four steps.

1. Netlist. The new RTL is synthesized, and its registers are paired by name
   with those of the start's final netlist, which is the layout itself. Both
   netlists are simulated on the same random patterns (blocks leaning to 0
   and to 1, so that decodes of constant addresses are met), with
   ``scan_en`` at 0 and clock gates read as enables. A register whose next
   state differs in some pattern, or whose cone reaches a new register, is
   changed. Its new cone is copied, and a net of the start whose patterns
   equal a new net's reuses the start's wire. Cells of the start that then
   drive nothing are removed. The start's synthesized netlist cannot stand
   in for the layout here, since the layout's repair rebuilt logic under the
   same cell names, and a first patch built that way gave four registers a
   wrong next state (run patch-1). The patched netlist is simulated against
   the new one on the same patterns, and the equivalence checks of the final
   netlist prove it.
2. Test. Each new register is a scan flop, clocked from the nearest leaf net
   of its own clock, and stitched into its own clock's section of the chain
   link whose two ends lie nearest it (``core_clk`` flops before the lockup
   latch, ``regs_clk`` flops after it). The chain list and chain DEF are
   written again.
3. Layout. Fillers are removed, every start cell is locked, and the new cells
   are legalized into free sites. An incremental global route and the
   detailed router route only the nets whose pins changed. Timing on the
   extracted wires is then repaired on the new cells alone, with every start
   cell and net held.
4. Report. Every mode is timed at the slow and fast corners, with the slack of
   each changed or added register. The layout is compared with the start:
   cells added, removed, moved and resized, and every net whose wiring
   changed. The frozen check's exception list follows from that report.
