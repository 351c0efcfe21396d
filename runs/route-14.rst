route-14: layout of release 1.3 with whole next values in the ungated slices
===========================================================================

Continuous integration failed on route-13's netlist at the port check: with the fabric AW slice and the mirror
stream slice ungated, ``mem_awready`` and ``mir_ready`` each picked a load enable and then passed the hold
multiplexer of the wide registers, two gates before them. The slices now take ``CLOCK_GATES`` at 0, and their wide
registers take whole next values for a taken and a kept output, as the narrow slices do (commit eb3036b).
Synthesis still built 3 of the 402 picks behind ``mem_awready`` as an AND2 into the B pin of an AO21, which it does
where it judges the ready late, so a step after synthesis joins such pairs into one AO22
(``scripts/join_ready_picks.py``; case ``join_other_form``). The netlist after the join has 121,659 cells, passes
the port check, and is EQUIVALENT to the RTL. Sign-off's function checks passed on the new RTL (lock, design,
bench 16 of 16, coverage, mutants).

The flow ran from the floorplan at 8 threads. The first detailed route ended with no violation after 9 minutes,
and the ECO with no router marker, but 14.1 ps short of setup on 15 ends:

.. list-table:: Flow figures (``reports/STAGE_summary.rpt``)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Failing ends
     - Hold WNS at FF (ps)
     - Hold cells
   * - tree
     - -29.2 / -785.5
     - 76
     - +7.6
     - 2,020
   * - global route
     - -91.8 / -6,471.5
     - 305
     - +4.2
     - 3,088
   * - ECO
     - -14.1 / -74.1
     - 15
     - +4.1
     - 3,088
   * - skew
     - 0.0 / 0.0
     - 0
     - +4.1
     - 3,088
   * - final
     - 0.0 / 0.0
     - 0
     - +4.1
     - 3,088

The ECO's repair ended after its fourth round, undone for too little gain. Thirteen of the short ends were the
table window's write-data registers on ``regs_clk``, whose paths start at ``u_csr.core_state[0]`` in the east zone
and cross the die through about twenty cells; their leaves arrived at 344.7 ps against the launching register's
405.9 ps. The other two were tracker registers 1.4 and 0.6 ps short. A new stage after the ECO
(``flow/skew.tcl``) moves each flip-flop within 5 ps of setup behind a BUFx2 of its own on its clock leaf, where
its hold at D and SI keeps 22 ps and the paths that it launches keep 50 ps in every mode. A first version that took
only the failing ends moved 15 registers and left ``write_data_q[0]`` 1.6 ps short, since its leaf got faster when
it lost loads; with the 5 ps aim, 33 flip-flops moved behind 18 buffers, none of them a port register. The skew
stage's route left no marker, and the finish stage found no wiring fault and no router marker (``final_checks.rpt``).
The flow from the floorplan to the GDS takes about 40 minutes at 8 threads (detailed route 9, ECO 9, skew 6).

.. list-table:: Clock arrival at the registers, flow's final report (``reports/final_clock_groups.rpt``, func), ps
   :header-rows: 1

   * - Registers
     - Mean at SS
     - Farthest from the group's mean at SS
     - Mean at FF
   * - all of ``core_clk``
     - 376.6
     - 51.4
     - 254.7
   * - north port registers
     - 372.7
     - 8.4
     - 249.1
   * - west port registers
     - 366.4
     - 22.0
     - 248.2
   * - south port registers
     - 369.2
     - 19.8
     - 251.0
   * - east port registers
     - 384.5
     - 24.8
     - 262.3
   * - ``csr_*`` on ``regs_clk``
     - 363.9
     - 18.2
     - 242.4

The clock pin slew is at most 38.1 ps over both corners. The final netlist is EQUIVALENT to the RTL (``make
equiv-last``).

Trials on route-13's databases
------------------------------

Three ways to clear route-13's 29 markers, all at the west pin column of staging bank 3 where global routing asks
for 137% of the tracks, were tried on its databases and not kept:

- The router's own command for mending markers on a routed design, run on the ECO's database, left 30.
- During the ECO, a placement blockage for new cells beside every macro's pin column, and 40% of the column's
  tracks taken away in the global route, gave 34 markers after the ECO's first detailed route (13 without them).
  The trial was stopped there.
- Every wire of the ECO's database taken away and the design routed again from a new global route gave no marker,
  but setup fell to -118.1 ps on 314 ends and hold to -2.2 ps, since the ECO's routes of late nets were lost.

The ECO's marker rounds 3 to 5 (routing the markers' nets again from new guides) left the flow, since on route-13
they went from 13 to 13, 55, 35 and 42.

The floorplan put the netlist at 58.38% of the core less macros (``make check-floorplan``) against the starting
utilization of 57%, since the outline is frozen with the RTL and the netlist has grown to 121,659 cells. The miss is
listed in ``signoff/pending``.
