Fanon-WME interface specification
=================================

This is what ``fanon_wme`` shows at its ports and registers. The function and
the pipeline behind it are in the implementation plan (``plan.rst``). Every
port on ``core_clk`` or ``regs_clk`` is sampled and driven at the rising edge.
AXI4 and AXI4-Lite handshakes follow the AMBA AXI and ACE Protocol
Specification (sections A3.2 and B1). A timed port gets its share of the
clock as a budget, and in ``shift`` and ``tap`` it keeps the same share.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - 
     - 680 ps (10 ns in ``shift`` and ``tap``)
   * - ``regs_phase``
     - in
     - 1
     - core_clk
     - 40%
     - 1 in the ``core_clk`` cycles that begin with a rising edge of the
       chip's 735 MHz register clock; ``regs_clk`` rises at those edges
   * - ``core_rst_n``
     - in
     - 1
     - async
     - 
     - core reset, active low
   * - ``regs_rst_n``
     - in
     - 1
     - async
     - 
     - register reset, active low
   * - ``tck``
     - in
     - 1
     - 
     - 
     - 20 ns, asynchronous to the other clocks
   * - ``tap_trst_n``
     - in
     - 1
     - async
     - 
     - TAP reset, active low
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - tck
     - 40%
     - IEEE 1149.1 inputs, sampled at the rising edge
   * - ``tap_tdo``, ``tap_tdo_en``
     - out
     - 1
     - tck
     - 40%
     - IEEE 1149.1 output, changes at the falling edge; enable is 1 in
       Shift-DR and Shift-IR
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - 40%
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - core_clk
     - 40%
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - core_clk
     - 40%
     - chain outputs, low in the RTL until the chains are stitched

``regs_phase`` is registered on ``core_clk`` before it reaches the clock
gate, so it is timed like any other ``core_clk`` input. That register has no
reset, so after power-up ``regs_clk`` may miss the first rising edge of the
chip's register clock, and follows it from the second.

While ``test_mode`` is 1, every valid and ready output of the device, fabric,
mirror stream and register ports is held low, whatever the ready inputs do,
and ``rack_valid`` is ignored. A transfer that a port holds when ``test_mode``
rises is not offered while it is 1, and the ports are used again only after
the three resets.

Device DMA, AXI4 write slave
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock ``core_clk``, budget 306 ps (45%).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dev_awvalid`` / ``dev_awready``
     - in / out
     - 1
     - AW handshake; ready only while the port is open, out of reset and not
       in ``test_mode``
   * - ``dev_awid``
     - in
     - 6
     - write ID, returned as BID
   * - ``dev_awaddr``
     - in
     - 64
     - byte address
   * - ``dev_awlen``, ``dev_awsize``, ``dev_awburst``
     - in
     - 8, 3, 2
     - burst; any legal AXI4 burst
   * - ``dev_awcache``, ``dev_awprot``
     - in
     - 4, 3
     - passed to the fabric unchanged
   * - ``dev_awuser``
     - in
     - 8
     - function ID, selects the descriptor
   * - ``dev_wvalid`` / ``dev_wready``
     - in / out
     - 1
     - W handshake; W is taken into a FIFO even while AW is closed
   * - ``dev_wdata``, ``dev_wstrb``, ``dev_wlast``
     - in
     - 512, 64, 1
     - write data
   * - ``dev_bvalid`` / ``dev_bready``
     - out / in
     - 1
     - B handshake, in AW acceptance order
   * - ``dev_bid``, ``dev_bresp``
     - out
     - 6, 2
     - AWID of the write, BRESP of its fabric write

Memory fabric, AXI4 write master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock ``core_clk``, budget 340 ps (50%). ``mem_aw*`` carry the device's fields
unchanged (``mem_awid`` = AWID, ``mem_awuser`` = function ID) and ``mem_w*``
the device's beats in AW order. ``mem_bready`` is 1 out of reset and outside
``test_mode``. The fabric must return B responses of one ID in order and may
reorder across IDs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``mem_awvalid`` / ``mem_awready``
     - out / in
     - 1
   * - ``mem_awid``, ``mem_awaddr``, ``mem_awlen``, ``mem_awsize``,
       ``mem_awburst``, ``mem_awcache``, ``mem_awprot``, ``mem_awuser``
     - out
     - 6, 64, 8, 3, 2, 4, 3, 8
   * - ``mem_wvalid`` / ``mem_wready``
     - out / in
     - 1
   * - ``mem_wdata``, ``mem_wstrb``, ``mem_wlast``
     - out
     - 512, 64, 1
   * - ``mem_bvalid`` / ``mem_bready``
     - in / out
     - 1
   * - ``mem_bid``, ``mem_bresp``
     - in
     - 6, 2

RDMA transport
~~~~~~~~~~~~~~

Clock ``core_clk``, budget 272 ps (40%). The mirror stream is a valid/ready
stream of beats. Each mirrored write is ``AWLEN + 1`` beats in arrival order of
the mirrored writes. ``mir_valid`` does not depend on ``mir_ready``. Once
``mir_valid`` is 1, it and the beat with its sideband hold until ``mir_ready``
takes it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mir_valid`` / ``mir_ready``
     - out / in
     - 1
     - beat handshake
   * - ``mir_data``, ``mir_strb``
     - out
     - 512, 64
     - beat and its strobes as the device wrote them
   * - ``mir_sop``, ``mir_eop``
     - out
     - 1
     - first and last beat of a write
   * - ``mir_hdr``
     - out
     - 128
     - with ``mir_sop``: remote address [63:0], key [95:64], PSN [119:96],
       queue pair [127:120]
   * - ``mir_size``, ``mir_burst``
     - out
     - 3, 2
     - with ``mir_sop``: AWSIZE and AWBURST
   * - ``rack_valid``
     - in
     - 1
     - cumulative acknowledgment, taken in every cycle; ignored in reset and
       in ``test_mode``
   * - ``rack_qp``, ``rack_psn``
     - in
     - 8, 24
     - every write of that queue pair with a PSN not after ``rack_psn`` has
       been applied at the destination

The remote address is the descriptor's remote base, all 64 bits of it, plus
the write's offset from the window's first page. The offset is AWADDR minus
the base with its bits 11:0 taken as 0, and the sum wraps at 2^64. A write to
0x1234_5040 in a window whose base reads 0x1234_5800 has offset 0x040.

AXI4-Lite registers
~~~~~~~~~~~~~~~~~~~

Clock ``regs_clk``, budget 748 ps (55%). Data 32 bits, address 12 bits, one
access at a time per channel, responses OKAY.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``csr_awvalid`` / ``csr_awready``, ``csr_awaddr``
     - in / out, in
     - 1, 12
   * - ``csr_wvalid`` / ``csr_wready``, ``csr_wdata``, ``csr_wstrb``
     - in / out, in, in
     - 1, 32, 4
   * - ``csr_bvalid`` / ``csr_bready``, ``csr_bresp``
     - out / in, out
     - 1, 2
   * - ``csr_arvalid`` / ``csr_arready``, ``csr_araddr``
     - in / out, in
     - 1, 12
   * - ``csr_rvalid`` / ``csr_rready``, ``csr_rdata``, ``csr_rresp``
     - out / in, out, out
     - 1, 32, 2
   * - ``csr_irq``
     - out
     - 1

Port registers and latency
--------------------------

Every output of the device, fabric, mirror stream and register ports leaves
a register through its port buffer alone, and every input of these ports and
of the acknowledgment goes to a register with no logic before it. The one
exception is the ready input of a channel that the block drives
(``dev_bready``, ``mem_awready``, ``mem_wready``, ``mir_ready``,
``csr_bready`` and ``csr_rready``), which passes exactly one gate, the load
enable of the channel's register slice, before its registers. ``csr_bresp``
and ``csr_rresp`` are tied to OKAY.

A valid input takes effect a cycle after its handshake, so each ready leaves
room for a transfer that may still be on its way. The AXI4 and AXI4-Lite
handshakes and the mirror stream are unchanged at the ports apart from the
latencies below. ``csr_awready``, ``csr_wready`` and ``csr_arready`` are high
in at most every second ``regs_clk`` cycle, and rise again two cycles after
the B or R handshake that ends an access.

.. list-table:: Latency at the ports, fewest cycles of any write or register access
   :header-rows: 1

   * - From
     - To
     - Registered ports
     - RTL of c7d75f9
   * - device AW handshake
     - fabric AW handshake of that write
     - 12 ``core_clk``
     - 11 ``core_clk``
   * - allocation of a mirrored write, W waiting
     - ``mir_valid`` with ``mir_sop``
     - 12 ``core_clk``
     - 12 ``core_clk``
   * - later of fabric B and acknowledgment
     - ``dev_bvalid``
     - at most 6 ``core_clk``
     - at most 6 ``core_clk``
   * - later of the AW and W handshakes of a register write
     - ``csr_bvalid``
     - 3 ``regs_clk``
     - 2 ``regs_clk``
   * - AR handshake
     - ``csr_rvalid``
     - 3 ``regs_clk``
     - 2 ``regs_clk``
   * - B handshake
     - next ``csr_awready`` and ``csr_wready``
     - 2 ``regs_clk``
     - 1 ``regs_clk``
   * - R handshake
     - next ``csr_arready``
     - 2 ``regs_clk``
     - 1 ``regs_clk``

The counts come from a monitor bound to the top level, which is not part of
the testbench, over every testbench run on this RTL, and in ``+test=small`` on
that of c7d75f9. Local writes reach the first figure, and a mirrored write
takes at least 16 cycles to its fabric AW. A device W
beat reaches its fabric W handshake 4 cycles after its own at the earliest,
as before, and the fabric B and acknowledgment inputs keep their latency.
The bound of 6 cycles from the later input to ``dev_bvalid`` is the
testbench's own figure in ``+test=ordering``. The register-port figures (3, 3,
2 and 2 ``regs_clk``) hold for every access but two: a table access, which has
its bound of 16 cycles (see Registers), and a write that waits while the core
finishes a table access that a register reset abandoned.

Registers
---------

All registers are 32 bits at byte addresses. Other addresses and fields
read 0, and writes to read-only addresses are ignored, both with OKAY. Write strobes
select bytes: CTRL, IRQ_ENABLE and the IRQ_STATUS clear use byte 0, each byte
of TBL_CMD loads only its own fields, and TBL_DATA merges by byte.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x574D_4502 (revision 2; release 1.1 read 0x574D_4501)
   * - 0x004
     - CTRL
     - RW
     - bit 0 PORT_OPEN, reset 1; the device AW port takes writes only while
       it is 1 and no BIST run is busy. The port takes no AW after the
       third ``core_clk`` edge after the one at which ``csr_bvalid`` of the
       write that clears PORT_OPEN rises, and a STATUS read after that B
       counts every write taken before
   * - 0x008
     - STATUS
     - RO
     - bit 0 ENGINE_IDLE, bit 1 BIST_BUSY, bit 2 BIST_DONE, bit 3
       BIST_REFUSED, bits 16:8 TRACKER_COUNT
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - bit 0 UNEXPECTED_B (fabric B with no write of its ID outstanding),
       bit 1 BRESP_ERROR (a B with BRESP[1] set for the device, set when the
       B enters the device B output slice, which can be before
       ``dev_bvalid`` shows it),
       bit 2 BIST_END (the outcome of a BIST request was latched); set on
       ``core_clk``, a set wins over a clear in the same cycle
   * - 0x010
     - IRQ_ENABLE
     - RW
     - bits 2:0, reset 0; ``csr_irq`` is 1 while any bit is set in both
       IRQ_STATUS and IRQ_ENABLE, registered on ``regs_clk``
   * - 0x014
     - BIST_FAIL
     - RO
     - bits 22:0 FAIL, one bit per macro in the order of the TAP's
       BIST_STATUS
   * - 0x020
     - TBL_CMD
     - RW
     - write: bits 7:0 INDEX, bit 8 WRITE, bits 13:12 TABLE (0 descriptor,
       1 PSN, 2 enable bit, 3 none), bit 16 ENABLE_VALUE; starts a table
       access whose B is held until it is done. TABLE 3 starts nothing and
       its B returns at once. An enable-bit write stores ENABLE_VALUE, and a
       descriptor write leaves the enable bit unchanged. Read: the last
       command, bit 24 the enable bit returned by the last descriptor or
       enable-bit read, bit 31 BUSY
   * - 0x040 to 0x05C
     - TBL_DATA0 to 7
     - RW
     - descriptor bits 32k+31:32k in TBL_DATAk; PSN in TBL_DATA0 bits 23:0;
       TBL_DATA0 bit 0 holds the result of an enable-bit read. A PSN or
       enable-bit read loads TBL_DATA0 whole, with its other bits 0, and
       leaves TBL_DATA1 to 7
   * - 0x080
     - CNT_WRITES
     - RO
     - writes allocated
   * - 0x084
     - CNT_MIRRORED
     - RO
     - mirrored writes allocated
   * - 0x088
     - CNT_BEATS
     - RO
     - W beats taken
   * - 0x08C
     - CNT_BRESP
     - RO
     - B responses for the device, counted when the B enters the device B
       output slice, which can be before ``dev_bvalid`` shows it
   * - 0x090
     - CNT_RACKS
     - RO
     - acknowledgments accepted

Counters are 32 bits, wrap, run on ``core_clk`` and are cleared by
``core_rst_n``. STATUS.ENGINE_IDLE is the AND of the unit idles, each
registered at its unit and again at the BIST controller, so it follows the
engine three ``core_clk`` cycles late. W beats held in the device port's W
FIFO count as idle while no AW that the port has taken owns them. They are
left untouched by a BIST run and go to the fabric with their AW once the port
is open again. A beat of a write whose AW the port has taken holds
ENGINE_IDLE low until it has left the engine. The descriptor word is base
[63:0], limit [127:64], remote base [191:128], key [223:192], queue pair [231:224].
Bits 255:232 are stored and read back and have no function.
Base and limit are page addresses (bits 11:0 are ignored), and a window covers
the pages from base to limit inclusive.

A table access is a four-phase request from the register side to the core
side of ``wme_csr``, which passes it to the table. The request is registered
on arrival at the table, and the done pulse and the result are registered at
the table and again in ``wme_table_window``, which holds TBL_DATA beside the
tables. The window registers the register side's loads and writes on arrival,
so TBL_DATA takes a read result one ``regs_clk`` cycle after the access's done
and a software write one cycle after its handshake, in both cases before the
B can be followed by a read. An access completes with the B of its TBL_CMD
write within 16 ``regs_clk`` cycles of the write handshake while the core runs
and no BIST run is busy. The worst access in ``+test=tables`` takes 12
``regs_clk`` cycles (11 before the port registers). Software reads TBL_DATA
after that B.

Software enables a window only after it has written the window's descriptor
and its queue pair's PSN. A core reset and a BIST run clear every enable bit.

Test access port
----------------

IEEE 1149.1 controller with a 4-bit instruction register, IDCODE selected
after reset. The TAP flops are not scanned. The instruction and the one-bit
TEST_CTRL and BIST_CTRL registers change at the falling edge of ``tck`` in
Update-IR and Update-DR. They return to IDCODE and 0 at the falling edge in
Test-Logic-Reset, and at once while ``tap_trst_n`` is low.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Register
   * - 0x1
     - IDCODE
     - 32 bits, 0x2057_A001 (version 2, part 0x057A, manufacturer field 0,
       bit 0 is 1; release 1.1 answered version 1); the ``IDCODE`` parameter
       of ``wme_tap`` takes the value that chip integration assigns
   * - 0x2
     - TEST_CTRL
     - 1 bit: ``test_mode``; Capture-DR captures its present value
   * - 0x3
     - BIST_CTRL
     - 1 bit: BIST request level; Capture-DR captures its present value
   * - 0x4
     - BIST_STATUS
     - 26 bits, read only: bit 0 ACK, bit 1 DONE, bit 2 REFUSED, bits 25:3
       FAIL[22:0]
   * - 0xF and any other code
     - BYPASS
     - 1 bit

DONE, REFUSED and FAIL are captured in Capture-DR only while the synchronized
ACK is 1, and read 0 with ACK 0 otherwise. FAIL bit order: 0 and 1 the
descriptor macros (bits 127:0, 255:128), 2 the PSN macro, 3 to 6 the
completion register files (words 0 to 127 bits 63:0, words 0 to 127 bits
127:64, words 128 to 255 bits 63:0, words 128 to 255 bits 127:64), and
7 + 2b + m staging bank b macro m (m = 0 bits 255:0).

BIST handshake
~~~~~~~~~~~~~~

The request is a four-phase level handshake from ``tck`` to ``core_clk``:

1. Software closes the device port (CTRL.PORT_OPEN = 0) and waits for
   STATUS.ENGINE_IDLE.
2. BIST_CTRL = 1 raises the request.
3. The core sees a rising request. If the engine is idle (ingress, intercept,
   duplicator, fabric, staging and header builder idle, tracker empty, no
   table access pending) and the port is closed, it clears the enable bits,
   runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on
   all 23 macros at core speed and latches FAIL and DONE. Otherwise it sets
   REFUSED and runs nothing. It then raises ACK.
4. BIST_CTRL = 0 lowers the request, and the core lowers ACK.

A run takes about 2,570 ``core_clk`` cycles from the core's start to ACK.
Every request that the core takes, accepted or refused, clears DONE, REFUSED
and FAIL, and its outcome then sets them. They hold until the next request,
and a core reset clears them. In the ``core_clk`` cycle in which DONE or
REFUSED is latched, IRQ_STATUS.BIST_END is set, once for each request that the
core takes. A run whose request a TAP reset lowers still completes and sets
it. Software that started a run through the TAP can therefore wait for
``csr_irq`` with IRQ_ENABLE bit 2 set instead of polling STATUS. A clear of
IRQ_STATUS and a write of IRQ_ENABLE take effect before their B, so a read
after the B returns the new value, and ``csr_irq`` follows them as it does for
bits 1:0. STATUS and BIST_FAIL read the same flags on the
register port. While a run is busy the device AW port is closed and the
tables serve only BIST. Every macro ends all zero. After a core reset the core
ignores the request until it has seen it low, so a request left high never
starts a run by itself.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Ports idle while asserted
     - State after release
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - device, fabric, mirror stream, acknowledgments
     - no write outstanding, every enable bit 0, counters, IRQ_STATUS and
       the BIST flags 0; descriptors kept, and each PSN as last written
       back, which counts the mirrored writes that the reset discarded
   * - ``regs_rst_n``
     - 8 ``regs_clk`` cycles
     - AXI4-Lite
     - CTRL.PORT_OPEN 1, IRQ_ENABLE 0, no table access pending
   * - ``tap_trst_n``
     - 1 ``tck`` cycle
     - TAP (``tap_tdo_en`` 0)
     - Test-Logic-Reset, IDCODE, ``test_mode`` 0, BIST request 0

Test-Logic-Reset reached through ``tap_tms`` has the same effect as
``tap_trst_n``: IDCODE, ``test_mode`` 0 and BIST request 0.

``core_rst_n`` reaches the core logic four ``core_clk`` cycles after the pin,
on assertion and on release: two through its synchronizer, one through the
relay register in the middle of the block and one through each unit's own
copy. The core ports are idle from the fourth ``core_clk`` edge after the
edge that first samples the pin low, until the fourth edge after the edge that
first samples it high. ``dev_wready`` and ``mem_bready`` rise at that edge,
and ``dev_awready`` (with CTRL.PORT_OPEN 1) two edges later, because the port
control passes two registers after the reset. The first acknowledgment taken
is the one sampled at that fourth edge.

``regs_rst_n`` reaches the register logic two ``regs_clk`` cycles after the
pin, with no copy. The AXI4-Lite port is idle from the second ``regs_clk``
edge after the edge that first samples the pin low until the second edge
after the edge that first samples it high.

``core_rst_n`` is asserted only together with the resets of the device DMA
port, the fabric port and the RDMA transport, which discard their outstanding
transfers. ``regs_clk`` keeps running during every
reset. The first write after a core reset is local until software enables its
window again.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - CSR access to the descriptor table during traffic
     - served in a cycle with no lookup (at least every second cycle); the
       lookup has priority. A write uses the whole descriptor and the enable
       bit as of its lookup cycle, old or new, never a mix
   * - CSR access to the PSN table during traffic
     - new PSN reads stop while it waits, and it is served in the first cycle
       with no read and no write-back. It costs at most two write slots: the
       intake slot that the access takes and, where local and mirrored writes
       mix, one more while the write slots, which then hold one write less,
       wait for a mirrored write's PSN. At most one mirrored write is then
       between its PSN read and its write-back. A read returns the value
       before that write's increment
   * - PSN write while writes of that queue pair are in flight
     - lost if a mirrored write of the same queue pair is between its PSN
       read and its write-back when it is served (the write-back overwrites
       it); otherwise every later PSN read of that queue pair takes the new
       value, including writes whose lookup came before it. Software writes a
       PSN only while every function of the queue pair is disabled and the
       device has had the B of every write to those functions
   * - Descriptor rewrite while writes of that function are in flight
     - writes looked up before it keep the old window, class, remote address,
       key and queue pair; later ones take the new descriptor. To move a live
       window software disables it first
   * - Enable bit written during traffic
     - takes effect for lookups after the write; writes already looked up
       keep their class
   * - Acknowledgment and local B for one entry in one cycle
     - both bits are set; the B follows within 6 cycles
   * - Acknowledgment for a PSN not yet sent, or older than the oldest
       waiting entry of its queue pair by more than 2^23 minus the tracker
       entries
     - trusted as it is; it sets the remote bit of every valid entry of that
       queue pair whose PSN is not after it in serial arithmetic, and is not
       remembered for later entries. The transport must send neither
   * - Duplicate acknowledgment, or one that a newer one covers
     - no effect beyond CNT_RACKS
   * - Acknowledgment for a queue pair with no entry
     - no effect beyond CNT_RACKS
   * - Fabric B with no write of its ID outstanding
     - ignored, IRQ_STATUS.UNEXPECTED_B set
   * - Overlapping writes under different IDs
     - a mirrored write waits at allocation while an earlier write under
       another ID with the same address bits 17:12 still waits for its local
       B. Local memory and the destination then see the writes to a page in
       one order. Pages that only share bits 17:12 wait too, which costs time
       only
   * - Writes under one ID to one address
     - issued in order with the same AWID; the fabric keeps their order
   * - Two queue pairs
     - no order between them at the destination
   * - BIST start during traffic or with the port open
     - refused: REFUSED and ACK set, nothing run, traffic and tables
       unharmed
   * - CSR table access during a BIST run
     - waits until the run ends; the enable bits are then 0 and the tables
       zero
   * - W1C of IRQ_STATUS in the cycle a bit is set
     - the bit stays set. This holds for BIST_END in the cycle in which a
       BIST outcome is latched
   * - ``regs_rst_n`` while IRQ_STATUS.BIST_END is set
     - the bit stays set, since IRQ_STATUS runs on ``core_clk`` and only
       ``core_rst_n`` clears it. IRQ_ENABLE returns to 0, so ``csr_irq`` is 0
       during the reset and after it until software enables the bit again
   * - ``core_rst_n`` while IRQ_STATUS.BIST_END is set, or in the cycle in
       which it would be set
     - the bit is cleared; the reset wins over the set
   * - ``regs_rst_n`` during a W1C of IRQ_STATUS
     - the clear may or may not take effect, as for a table access, and
       software repeats it
   * - ``core_rst_n`` alone during a transfer
     - not allowed (see Resets). During it, a table access waits and
       completes after release
   * - ``regs_rst_n`` during a table access
     - the request is dropped; the core finishes the access or forgets it,
       so a table write may or may not have landed, and software repeats it.
       The core never starts an access by itself
   * - ``regs_rst_n`` or ``tap_trst_n`` during traffic
     - traffic is not affected. A TAP reset during a BIST run lowers the
       request and the run completes
   * - ``core_rst_n`` during a BIST run
     - the run stops, contents are unknown, and the request is ignored until
       seen low. No outcome is latched, so IRQ_STATUS.BIST_END is not set
