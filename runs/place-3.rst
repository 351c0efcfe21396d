place-3: registered read collection and setup repair at placement
=================================================================

Netlist of commit ae31eae (108,101 cells, 42,479 registers), flow of commit f5a87c6. The die grew to
502.7 x 143.6 um for the larger netlist at the same 56.99% starting utilization. Placement now runs setup repair
on placement wires after the slew repair, because the slew repair buffers long nets between zones with small
cells.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ps)
   * - placement, slew repair only (netlist ae31eae)
     - -608.5
     - -401,739
   * - placement with setup repair
     - -39.0
     - -158.9
   * - clock tree, setup and hold repair
     - -68.3 (hold -172.4)
     - -1,097
   * - global route, parasitics from the route
     - -295.6 (hold -149.0)
     - -84,198

The placed worst path stays inside tracker segment 2, from the allocation tag's broadcast register to an entry's
done flop (-39.0 ps). The remaining cross-die paths (an event from ``wme_id_order`` to the CSR counters, the BIST
bus into the west tables, idles into the BIST controller, the tag broadcast to the segments, the reset copies)
went back to the RTL for registers at both ends.

The global route converged with no overflow (iteration 23, 2.67 m of wire, 1.41 M vias), after 79,853 tracks of
overflow before the read collection became a registered chain. The router still warned that 41% of the die asks
for more than detailed routing can fill, worst 136% at (370.5, 38.8) um, in the south band between bank pairs 2
and 3. Hold at the clock tree stage misses by 172 ps on 3,310 ends; hold repair is not done yet.
