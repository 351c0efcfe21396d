place-4: placement closes at the slow corner
============================================

RTL of commit f1a7541, flow of commit 9eb9fc3, netlist of 115,265 cells and 45,192 registers, on a die of
509.4 x 145.5 um at 56.83% starting utilization. Timing at SS with 5% OCV, 20 ps of uncertainty, scan flops and
clock gates in, placement wires and ideal clocks.

Between place-3 and this run the RTL put registers at both ends of every crossing between zones, and each
placement showed a different worst path, between -40 and -162 ps, because several paths had little margin in
logic alone and the placer pulls a register toward its far loads. Three changes settled it:

- the hazard query chosen a cycle ahead, so that its register takes its input straight from flops;
- the acknowledgment compare registered in halves (the low half's borrow and the high half's sign for both
  borrows), since synthesis folded a carry select written in one cycle back into a 24-bit chain;
- setup repair at placement with the higher effort, and a second repair after legalization, which had moved
  repaired cells apart (an x1 flop driving 17 fF of wire).

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - setup WNS (ps)
     - setup TNS (ps)
   * - rtl5 flow, normal repair effort
     - before the compare split
     - -123.9
     - -5,242
   * - same netlist, higher repair effort
     - before the compare split
     - -69.0
     - -636
   * - p9, compare split, one repair pass
     - 115,265 cells
     - -34.5
     - -63.5
   * - p10 (this run), second repair after legalization
     - 115,265 cells
     - +12.8
     - 0

The worst path of p10 runs from ``u_intercept.class_rbase`` to ``u_intercept.raddr_sum``, the 64-bit addition of
the remote address, with 12.8 ps to spare. Not run on this netlist: clock tree, routing, hold.
