clock-4: clock gates at the leaves, macro clocks through taps, sinks kept after the tree
========================================================================================

Trials on the placed database of release 1.0 (commit 44a1666, run signoff-7), each taking the clock tree, scan
stitch and global route stages and, where global route was worth it, detailed route, the ECO and finish, on four
threads. Trial a0 is the flow of release 1.0 itself and repeats its stage figures exactly. The starting figures are
those of run recovery-1.

Causes
------

**Insertion delay.** The tree had 11 to 13 buffer levels. Below 2,195 of the 2,415 clock gates the builder put a
buffer, since an ICGx1 does not drive its 16 registers, and below 219 gates two to four levels, since their
registers lay up to 339 um apart. The divider's gate drove 221 ``regs_clk`` registers over 395 um. The tree is
balanced to its latest branch, so these set the latency of every register. Upsizing the gates alone (a2, ICGx3)
left the scattered ones deep and made the tree 30 ps later; splitting them alone (b1) left a buffer below every
copy. Both together took the tree stage's mean from 373.3 to 322.3 ps (c4).

**Macro hold at global route (review row V2).** Trial c2 rebuilt the macro rule of run clock-2 on the flow of
release 1.0: each macro buffer hangs on the tree net whose FF arrival lets the earliest writing register hold. It
cut the tree stage's hold buffers from 11,834 to 5,853 but ended the ECO at -27.0 ps on 203 ends, and a west port
register 43.4 ps from the clock's mean. The late registers lie below the trunk nets that took macro buffers:
``u_staging.out_rd_sel[4]``, which launches the worst path, reads 414 ps against 330 ps at its capture. A
macro buffer and up to 100 um of wire, hung on an upper trunk net after the tree was balanced, delay every register
below that net. This is the slowdown that run clock-2 saw on ``clknet_3_2_0_core_clk``. With a BUFx6f tap beside the
net's driver, the trunk sees one small pin, and the same rule closed (c5).

**Clock sinks moved after the tree.** The tree stage repaired setup and hold and legalized every cell again, and
thousands of hold buffers pushed registers aside. Locking registers, latches and gates in every legalization after
the tree (a1) cost 65 ps of setup at global route on the old tree with its 11,834 hold buffers. With fewer hold
cells the same locking closes.

**Hold cells.** Besides the macros, port inputs took 4,278 hold buffers at release 1.0: port budgets count from the
mean clock arrival, while the capture register's clock is timed late and the reference early, so the need grows
with the insertion delay. The kit's delay cells, which the platform's bar on fractional drives left out, each
replace two to four BUFx2.

Trials
------

.. list-table:: Trials from release 1.0's placement: mean core_clk arrival at SS (ps), stage figures of the flow
   :header-rows: 1

   * - trial
     - change against the flow of release 1.0
     - tree stage mean
     - tree stage hold cells
     - global route setup WNS, TNS; hold WNS
     - final setup WNS, TNS; hold WNS
     - final hold cells
     - final mean SS / FF
   * - a0
     - none
     - 373.3
     - 11,834
     - -93.8, -13,083; -26.6
     - as release 1.0: 0; +5.2
     - 15,414
     - 437.5 / 297.9
   * - a1
     - sinks locked after the tree
     - 373.3
     - 11,834
     - -159.0, -32,006; -22.6
     - not run
     - 
     - 
   * - a2
     - gates ICGx3, copies allowed to the builder (it made none)
     - 403.3
     - 10,787
     - -155.7, -11,222; +2.6
     - not run
     - 
     - 
   * - a3
     - macros on the tree, 40 ps early by the builder's skew
     - 418.3
     - 7,734
     - -152.3, -29,520; -2.3
     - not run
     - 
     - 
   * - b1
     - a1, gates split at 30 um (divider's gate split, its clock not declared on the copies)
     - 391.8
     - 11,811
     - -361.4, -68,109; +3.8
     - not run
     - 
     - 
   * - b3
     - a1, gates split at 30 um but the divider's, all ICGx2
     - 346.8
     - 10,697
     - -277.7, -46,537; -12.7
     - 0; +7.0
     - 12,476
     - 378.8 / 254.9
   * - c2
     - b3 with the divider's gate split, macro rule of clock-2
     - 331.5
     - 5,853
     - -119.4, -14,746; +4.6
     - -27.0, -2,560; +4.1
     - 7,573
     - 363.2 / 247.5
   * - c4
     - b3 with the divider's gate split, macro rule of release 1.0
     - 322.3
     - 11,051
     - -245.5, -59,312; -0.2
     - -31.5, -2,274; +4.7
     - 12,804
     - 365.3 / 251.3
   * - c5
     - c2 with a tap at the net's driver
     - 323.2
     - 8,187
     - -74.3, -2,416; +8.7
     - 0; +5.2
     - 9,238
     - 353.4 / 239.7
   * - c6
     - c5 with the delay cells
     - 323.2
     - 4,331
     - -90.3, -9,148; +7.6
     - 0; +7.1
     - 5,626
     - 350.8 / 238.3
   * - c7
     - c6, taps of short macros moved once measured, without a bound
     - 324.9
     - 3,509
     - -240.5, -38,891; -0.1
     - -26.7, -3,654; +5.8
     - 5,829
     - 355.2 / 241.4
   * - c8
     - c6, taps moved by the shortfall and at most 30 ps more, within 200 um
     - 324.1
     - 3,439
     - -148.4, -19,849; -29.4
     - 0; +6.2
     - 4,436
     - 355.2 / 241.6
   * - c9
     - c6, taps moved by a delay measured on their present net
     - 331.4
     - 3,331
     - -95.8, -36,187; -10.9
     - stopped in the ECO
     - 
     - 
   * - r1 (kept)
     - c8 with the divider's gate whole
     - 349.6
     - 1,968
     - -255.5, -54,331; -3.7
     - -12.0, -24; +6.3
     - 4,668
     - 381.4 / not kept
   * - r2 (kept)
     - r1, sinks locked through the tree stage's and global route's repairs as well
     - 349.6
     - 1,957
     - -147.1, -15,491; +6.2
     - 0; +5.2
     - 4,564
     - 382.3 / 257.2

The divider's gate
------------------

With the divider's gate split (c2, c8), ``make equiv-final`` ended without an answer: the equivalence check
paired none of the registers behind the copies (3,284 registers without a partner, INCONCLUSIVE, exit 2), with and
without its settings for copied gates and for gates as enables, and also with registers paired one to one (84,300
without a partner) and in its settled mode. With the divider's gate whole and every other gate
split (b3), it proved the final netlist equal to the RTL without either setting, so the flow keeps that gate whole.
Its 524 ``regs_clk`` registers span the die below one gate, and the tree waits for that branch: the tree stage's
mean is 349.6 ps with it whole against 324.1 ps split (r1 against c8).

The layout r2
-------------

r1 repeated c8's figures exactly up to the point where the divider's gate differs, and ended the ECO at -12.0 ps
on 6 ends; a second ECO pass on its database left -10.8 ps on 4. In r1 the repairs of the tree stage had moved
9,821 of the sinks that were locked only around legalization, since the repair places the cells that it rebuilds.
Locked through the repairs as well (r2), the sinks stay, global route ends 108 ps better, and the ECO closes. Two
register clock pins of ``u_table_window`` ended at 67.6 and 66.0 ps at SS on a gate copy with no equivalent net
within reach, so the ECO's clock-sink step now makes such a gate an ICGx4 (``clockgate$_16_copy2``), after which
the worst clock pin reads 49.4 ps.

r2 is ``make gds`` at commit eb261bb. ``make equiv-final`` on its final netlist: EQUIVALENT (exit 0).

.. list-table:: Release 1.0 and r2, flow figures at SS (setup) and FF (hold), mean arrival extracted
   :header-rows: 1

   * - figure
     - release 1.0
     - r2
   * - tree levels (core_clk, the builder's count)
     - 11 to 13
     - 10 to 13
   * - mean core_clk arrival, SS / FF (ps)
     - 437.5 / 297.9
     - 382.3 / 257.2
   * - port groups, largest distance from the group mean at SS (north, west, south, east, csr)
     - 8.5, 16.3, 29.5, 5.6, 5.3
     - 13.7, 16.7, 15.2, 9.4, 7.1
   * - clock pin slew, worst of both corners
     - 54.6
     - 49.4
   * - setup WNS, hold WNS
     - 0, +5.2
     - 0, +5.2
   * - hold cells, macro input / scan shift / port input / port output / register to register
     - 9,103 / 1,173 / 4,278 / 93 / 767 (15,414)
     - 834 / 661 / 1,309 / 0 / 1,760 (4,564)
   * - hold cells after the tree stage
     - 11,834
     - 1,957
   * - macro clock pins short of their FF need after the tree stage (largest)
     - 27 of 27 (29.8 ps, route-8)
     - 1 of 27 (2.6 ps)
   * - clock sinks moved over 2 um after the tree
     - 8,705
     - 1 (the gate made ICGx4 in the ECO, 7.2 um)
   * - clock gates
     - 2,415 ICGx1
     - 3,154 ICGx2, one ICGx4

On r2 the tree stage reads 349.7 ps at SS on placed wires, global route 413.7 ps and extraction 382.3 ps, so the
wires add 32.6 ps against release 1.0's 63.6 ps. The gated registers now hang straight on their gates, and the
tree is three to four levels shorter for most of them. The latest branch is ``regs_clk`` below the divider's
gate, and 10 to 13 levels remain.

Aims
----

- Mean arrival under 350 ps at SS: not met. Three designs were tried: larger gates alone (a2, the tree stage
  30 ps later), split and larger gates with the divider's gate whole (b3 and r2, 378.8 and 382.3 ps extracted),
  and with it split as well (c6 and c8, 350.8 and 355.2 ps), which the equivalence check cannot prove. r2 is kept.
  Its port registers lie within 16.7 ps of their group's mean at SS and 12.2 ps at FF.
- No macro input padded for the macro's hold: not met. After the tree stage one clock pin of 27 stays 2.6 ps
  short of its need, and 834 hold cells of r2 have a macro pin in their fanout (730 after the tree stage), against
  9,103 at release 1.0. How many of them serve the macro's own hold rather than another register on the same
  chain was not separated.
- Hold cells in all: the aim was set at 5,000 from release 1.0's 15,414. Macro inputs were to need none, by
  the clock lead. Port inputs (4,278) were to fall with the insertion delay, which sets their need, and with the
  delay cells. Scan shift hops (1,173) and register-to-register paths (767) rest on the delay cells alone, each
  of which replaces a chain of two to four BUFx2. r2 ends with 4,564 (met), but register-to-register paths took
  1,522 at global route against 563 at release 1.0, where the routed tree spreads more than the placed one.

.. list-table:: Hold cells of r2 present after each stage, by cause (``scripts/hold_buffers.py``; the global route
   DEF was written from its database for this count)
   :header-rows: 1

   * - stage
     - macro input
     - scan shift
     - port input
     - port output
     - register to register
     - total
   * - clock tree
     - 730
     - 0
     - 987
     - 0
     - 240
     - 1,957
   * - global route
     - 834
     - 661
     - 1,309
     - 0
     - 1,760
     - 4,564
   * - final
     - 834
     - 661
     - 1,309
     - 0
     - 1,760
     - 4,564

All 633 scan shift cells of r2 lie between registers on different clock leaf nets, and 28 behind a ``scan_in``
port.

- No sink moved more than 2 um after the tree: not met by one clock gate, which the ECO made stronger and moved
  7.2 um. Every register and lockup latch stays within 0.27 um.

Not run past global route: a1, a2, a3, b1 and c9's ECO where noted, since global route was worse than a0 or
than the trial it varied. b2 and c3 were stopped at the tree stage (b2 split the divider's gate without its
clock, so ``regs_clk`` was lost on the copies; c3, an SLVT BUFx16f as macro buffer, left the leads as they
were). c1 (b3 with the macro rule of clock-2) ended global route with hold at -54.1 ps and was not carried on.
