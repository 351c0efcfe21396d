Protocol models
===============

Ordering is a main job of Fanon-WME, so its protocol is checked in two Murphi
models before the RTL: one of the messages between the device, the engine,
the fabric and the destination, and one of the pipeline cycle by cycle. Both
are in ``model/`` and run with ``make model`` (outside CI), which generates
each verifier with rumur, compiles it with ``-O2 -mcx16`` and runs it on four
threads into ``build/model/``. ``make model-variants`` takes back one decision
at a time and checks that each gives its counterexample.

Properties
----------

Both models check the same four properties.

Ownership
  A tag belongs to one write. Every entry that waits for its local B is on
  the list of its ID exactly once, in arrival order, and every listed tag
  waits under that ID.

Data
  The B that reaches the device carries its own write's AWID and the response
  of its own fabric write, and comes only after the local copy is committed
  and, for a mirrored write, after the destination has applied it. With every
  write retired, local memory and the destination hold the same last write on
  every mirrored page.

Order
  B responses reach the device in arrival order.

Deadlock
  Every write completes. The message model checks this as a liveness
  property (from every state a state with all writes retired is reachable)
  and with stuck-state detection. The pipeline model, where idle cycles are
  always possible, fails when the engine goes 24 cycles without finishing
  once the fabric and the destination have nothing left to answer.

A message that a state does not expect is an error: a fabric B with no write
of its ID waiting, a local B for an entry that does not wait for one, a PSN
out of sequence at the destination, an allocation over a valid entry, a free
of an invalid entry, and a B for a write the device did not issue.

Message model
-------------

``wme_messages.m`` has one rule per message. The device issues writes under
two IDs to three pages: page 0 mirrored on queue pair 0, page 1 mirrored on
queue pair 1, page 2 local. The engine allocates in arrival order at the
tracker tail, holds a mirrored write while an earlier write under another ID
to its page waits for its local B, and sends mirrored writes to the
destination in PSN order per queue pair. The fabric commits in order per ID
and in any order across IDs, and returns each B after its commit. The
destination applies each queue pair in PSN order and sends a cumulative
acknowledgment per write into two transport slots, which deliver in any
order, any number of times, and forget an acknowledgment once it has been
delivered or a newer one of its queue pair exists.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - writes in a run
     - 4
   * - tracker entries
     - 3
   * - IDs, queue pairs, pages
     - 2, 2, 3
   * - PSN
     - 3 bits, serial compare, starting at 6 so that it wraps
   * - acknowledgment slots
     - 2
   * - staleness allowed
     - 1 PSN behind the newest applied (2^(3-1) minus 3 entries)

Result: no error, 2,082,075 states and 9,529,196 rules fired, in about 38 s on
four threads (27 s on fifteen). Five writes take more than 8 minutes and were
cut.

It leaves out descriptors, enables and every CSR access, BIST, resets, the
staging ring and stream back-pressure (the stream is taken as always sending
in order), the fabric's AW and W channels, and the loss of the newest
acknowledgment of a queue pair, which the transport must deliver.

Pipeline model
--------------

``wme_pipeline.m`` is one rule per ``core_clk`` cycle, whose parameters are
that cycle's inputs at the pins: a device write, a fabric B, an
acknowledgment and the device's B ready. It holds these registers and tables:

- intake at even cycles, the PSN read with its three-cycle macro latency,
  the write-back three cycles after the read, the forward register and its
  use flag, and the allocation queue;
- the hazard query and its registered result two cycles later, and the
  intercept's own cover of the allocation two cycles before its decision;
- tracker entries in two segments, with per-segment broadcast registers for
  the allocation, the acknowledgment (after the rack input register), the
  local B and the free, and the registered done vector;
- per-ID tag lists (head, tail, next pointer per tag) pushed at allocation
  and popped by the registered fabric B;
- retire with the head pointer, two record registers (head and next), the
  three-stage completion read, the register file written one cycle after the
  allocation, the re-read on allocation, and the device B output register;
- the fabric per ID, local memory, the destination, and the PSN table.

It has only the stalls the plan states: an allocation needs a free tag, no
allocation in the previous cycle, and for a mirrored write no hazard hit.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - writes in a run
     - 4
   * - tracker entries, segments
     - 3, 2 (two entries and one)
   * - IDs, queue pairs, pages
     - 2, 1, 2 (one mirrored, one local)
   * - PSN
     - 3 bits, serial compare, starting at 6
   * - acknowledgments
     - each cycle the newest one again or one more write; one duplicate or
       stale (1 PSN back) acknowledgment per run
   * - intake
     - at most 2 writes unallocated when a write is taken

Result: no error, 9,961,541 states and 32,900,867 rules fired, in 234 to 251 s
on four threads, close to the five-minute limit.

The plan's smallest colliding size (4 entries, 5 writes, 2 queue pairs) ran
past 10 minutes, so it was cut to 3 entries, 4 writes and one queue pair.
This leaves out the forward register with differing queue pairs and
acknowledgments of another queue pair (the message model has both),
cumulative acknowledgments that cover two new writes in one cycle, device B
back-pressure (``dev_bready`` is held at 1), CSR access to the PSN table and
its hold, the staging ring, header queue and fabric AW queue (always ready),
resets and BIST. A tag is still reused (the fourth write takes the first
write's tag), and the head returns to a tag three retires after its free.

Decisions
---------

The writer had to decide these, and each is now in the plan.

- An early acknowledgment (for a PSN the destination has not applied) is
  trusted. The tracker cannot tell it from a valid one without a per-queue-
  pair record of the last PSN sent, so the transport must never send one.
- Serial arithmetic holds while the entries of one queue pair plus the
  staleness of an acknowledgment stay within half the PSN space. At 24 bits
  and at most 224 entries this allows about 8.4 million PSNs of staleness.
- An acknowledgment and a local B for one entry in one cycle both set their
  bits.
- A tag is offered again only once its clear has taken effect, and the
  occupancy count falls at the clear, so a free and an allocation never meet
  on one entry.
- A completion read is repeated when its tag is allocated in the read's own
  cycle or later.
- The PSN read and write-back never wait for allocation, so a write stalled
  at I4 has its PSN and the next read finds the write-back or the forward
  register.
- The forward register is used only when the previous mirrored PSN read was
  two cycles earlier, and only when the queue pairs match.

Counterexamples
---------------

Each variant of ``make model-variants`` takes back one decision. Each
counterexample is a testbench case.

.. list-table::
   :header-rows: 1

   * - Variant
     - Counterexample
     - Testbench case
   * - no hold on overlapping writes (messages)
     - write 0 (ID 1, page 0) and writes 1 and 2 (ID 0, page 0) allocated
       together; the fabric commits ID 0 first and then ID 1, the destination
       applies 0, 1, 2 in PSN order; local memory ends with write 0 and the
       destination with write 2
     - ``+test=ordering``, ``test_ordering`` in ``tb/tb_fanon_wme.sv``
       (overlapping pairs at every tag): writes to one page alternating two
       IDs, the fabric model returning the later ID first; final local and
       remote pages equal
   * - early acknowledgment (messages)
     - an acknowledgment for write 0's PSN before the destination applied it
       sets the remote bit, and the B leaves before the remote copy
     - ``+test=ordering``, ``ordering_early_ack``: an acknowledgment ahead
       of the last PSN sent; the remote bits of that queue pair's entries up
       to it are set, and later entries wait for their own acknowledgment
   * - PSN window too small for the entries (messages, 2 bits, 2 entries)
     - a stale acknowledgment of the first write is delivered when the
       entries hold the next two PSNs, and the wrapped compare sets the
       newer one's remote bit
     - ``+test=ordering``, ``ordering_half_window``: acknowledgments exactly
       2^23 and 2^23 + 1 behind a waiting entry; the first sets nothing, the
       second sets its bit
   * - one event per entry a cycle (pipeline)
     - the fabric B and the acknowledgment of a mirrored write reach the
       pins in one cycle, so both act on the entry in the same cycle; the
       remote bit is lost and nothing retires
     - ``+test=ordering``, ``ordering_same_cycle``: fabric B and
       acknowledgment of one write in the same cycle, for the head and for a
       later entry; B within 6 cycles
   * - no re-read for an allocation in the read's cycle (pipeline)
     - with the tracker nearly empty, retire reads the next head's record in
       the cycle that tag is allocated; the register file is written and read
       at one edge and the B is built from unwritten data
     - ``+test=small``, ``small_single_writes``: single writes after the
       tags have wrapped, each completing as soon as allowed; BID checked on
       every B
   * - no forward register (pipeline)
     - two mirrored writes of one queue pair read their PSNs two cycles
       apart and both take the same PSN
     - ``+test=small``, ``test_small`` (one queue pair) and
       ``small_queue_pairs`` (alternating queue pairs): back-to-back 64-byte
       mirrored writes; PSNs consecutive per queue pair
   * - no own cover of the previous allocation (pipeline)
     - a mirrored write under another ID to the same page is allocated two
       cycles after the first, before the tracker can report it
     - ``+test=ordering``, ``ordering_consecutive_slots``: two writes to one
       page under different IDs offered in consecutive write slots; the
       second waits for the first's local B
