route-10: first layout of release 1.3
=====================================

The RTL of release 1.3 (four mended units, commit 6283543 with its constraints) was laid out by the whole flow
again, from the synthesized netlist, at 8 threads: 28 minutes 22 seconds from synthesis to the final DEF. The first
detailed route ended with no violation after 7 minutes, and the ECO with no router marker. The flow's final report
gave setup -33.0 ps (TNS -379.1 ps on 28 ends) and hold +8.3 ps, with 3,675 hold cells.

Sign-off's timing groups alone (``--only parasitics,slack,clocks,electrical``) agreed:

.. code-block:: text

   FAIL  slack        82 of 84 items passed
         fail setup/func/SS: -0.033856 ns (at least 0), mem_awready to u_fabric.clockgate$_83/ENA; 17 of 98727
         endpoints miss, by 0.2686 ns in all
         fail setup/capture/SS: the same 17
   PASS  electrical   25 of 25 items passed

.. list-table:: Ends that missed setup at SS in func and capture
   :header-rows: 1

   * - Ends
     - From
     - Slack (ps)
   * - 8 clock gates of the fabric AW slice (``u_fabric.clockgate$_82`` to ``$_88``, ``$_88_copy1``)
     - ``mem_awready``
     - -33.9 to -10.9
   * - 3 clock gates of the mirror stream slice (``u_hdr_build.clockgate$_137``, ``$_158``, ``$_159``)
     - ``mir_ready``
     - -7.6 to -7.5
   * - 6 registers ``u_intercept.ahead_id`` and ``ahead_page``
     - ``u_tracker.hz_hit``
     - -6.9 to -0.2

Every other mode met setup. Hold was +2.6 ps at FF in every mode (+25.6 ps at SS). In shift, where ``scan_en`` is
now a timed input, sign-off timed it to 48,470 SE pins and clock-gate test enables: hold +3.1 ps at the least (at
``u_staging.g_bank[7].u_bank.u_low.rdata[121]``, FF) and setup +5.04 ns. The shift and tap clocks with the
tester's 20% pulses met setup by 379 ps at SS.

Cause. The slice's ready picks the load enable of its wide registers, and synthesis made those enables clock
gates. A gate hangs one buffer level above its registers, so it is clocked 105 ps ahead of the mean arrival from
which the port budget counts (312.8 against 418.0 ps at SS), and its latch needs 42.8 ps of setup. From the pin at
340 ps after that mean, the path has 192 ps. It took 205 ps: the west pin, 115 um east to the slice's control beside
its queue, where the AO22 that picks the enable sat, and 120 um back to the gates beside the port registers. A
gate split off with 7 registers and no buffer below missed by 10.9 ps.

Trial. The ready's first gate was placed beside its port buffer, and every later gate in the middle of the clock
gates that it reaches, at placement (flow/ready_gates.tcl, not kept). At the tree stage the AW path then missed by
34.6 ps against 36.0 ps without it: the gates' depth and the early clock, not the detour, set the miss. The same
move in the ECO stacked the cells, and legalization and repair left -185 ps. Neither was kept.

Fix. Synthesis gives the fabric AW slice and the mirror stream slice no clock gates (``tools/synth.tcl``), so their
1,682 register bits keep the hold multiplexer and the ready meets a register's D pin, clocked at the mean arrival,
through one gate, as the plan's port rule has it. The netlist grows from 118,325 to 119,175 cells and
48,958.9 to 49,059.4 um2. The tracker to intercept paths are left to the flow's repair. The next layout is
route-11.
