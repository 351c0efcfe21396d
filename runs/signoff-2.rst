signoff-2: whole sign-off run on the route-3 layout
===================================================

``signoff run signoff/fanon_wme.toml -j 3 --record`` with the configuration and pending list of commit 830c754, on
the finished layout of route-3: RTL of commit c7d75f9 (the frozen RTL), flow of commit bdc8d7b, detailed route
and ECO with 0 router violations. The synthesized netlist is that of the same RTL. It is the run of record for the
first full pass. Most checks pass; the misses below are each in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, size, design, grid, placement, crossings, lvs, coverage, bench, power, parasitics, corners, equiv,
       macros, rtl, gatesim, drc, mutants, exceptions, constrained, sdc, goals, faults
     - pass
     - gatesim: the bench, BIST runs included, passes on the synthesized and the final netlist; power 296.9 mW
       at the workload
   * - slack
     - open, 82 of 84
     - setup -19.9 ps at SS in func and capture (22 ends); hold met in every mode at every corner (+3.0 ps)
   * - clocks
     - fail, 38 of 44
     - 15 of 3,699 port registers more than 34 ps from the mean arrival, worst 64.8 ps at SS
   * - electrical
     - open, 20 of 25
     - slew over 0.32 ns on 401 pins at SS, worst 0.453 ns; 657 ports meet logic with no buffer
   * - ir
     - fail
     - 4.10% on VDD and 4.72% on VSS against 2.4%
   * - structure
     - fail, 6 of 7
     - ``scan_out[0]`` has two drivers
   * - routing
     - fail, 6 of 7
     - the layout has no routing fault, so the pending row for routing must go

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 84 s
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   FAIL  ir           0 of 2 items passed, 3341 s
           fail drop/VDD: 4.1004 % (at most 2.4), 28.7 mV at u_cmpl_table.g_bank[1].g_half[1].u_rf.u_macro (122.964, 126.528)
           fail drop/VSS: 4.7201 % (at most 2.4), 33 mV at u_cmpl_table.g_bank[0].g_half[0].u_rf.u_macro (81.492, 126.144)
   OPEN  electrical   20 of 25 items passed, 3398 s
           fail slew/func/SS: 401 pins over; worst u_staging._58770_/C2 0.4533 ns (at most 0.32)
           fail port_buffers: 657 ports meet logic with no buffer or pad between: core_rst_n, csr_araddr[0], ...
   OPEN  slack        82 of 84 items passed, 3414 s
           fail setup/func/SS: -0.019927 ns (at least 0), dev_awsize[0] to u_ingress.aw_queue[0][17]$_DFFE_PP_/D;
             22 of 97765 endpoints miss, by 0.1684 ns in all
   FAIL  clocks       38 of 44 items passed, 11479 s
           fail port_skew/func/SS/core_clk: 0.064827 ns (at most 0.034), u_ingress.w_in[504]$_DFFE_PP_/CLK at 0.5354,
             mean 0.4705; 15 of 3699 port registers over
   FAIL  routing      6 of 7 items passed, 4234 s
           fail pending/*: nothing fails under the pending row fanon_wme:routing: remove the row
   PASS  gatesim      22 of 22 items passed, 4318 s
   PASS  drc          3 of 3 items passed, 6245 s
           note: the deck ran on 153 of the die's 765 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 6338 s
   SIGNOFF FAIL fanon_wme (not signed off): 23 passed; failed: structure, routing, ir, clocks; open: slack, electrical;
     not applicable: frozen, antenna, rebuilt, levels, record

Against run signoff-1, setup went from -384.9 to -19.9 ps, hold from -36.5 ps to met, and slew from 611 pins
(worst 2.31 ns) to 401 (worst 0.45 ns). The drop figures are the first with the bumps' feed points of this die.
The drop is worst at the completion register files on the north edge of the west zone. Read from the command's
voltage file, the worst VDD pin outside x = 50 to 150 um is 2.5% below the 0.7 V supply, so the grid misses the
limit there too, by less. The DRC deck ran on the 153 windows that the command drew, not on the
whole die.

BIST on the final netlist
-------------------------

Sign-off's gatesim check ran the bench on the final netlist of route-3 from three random starts and from all
ones. The BIST run through the TAP passes March C- on all 23 macros, and the fault run (``+macro_fault=all``, a
stuck cell in every macro's model) fails every macro as it must; each run reports:

.. code-block:: text

   run.test=bist.seed1.log:
   bench: test bist, 26094 cycles, 545 writes, 545 b responses, 544 mirror packets, worst table access 7 regs cycles, worst completion 0 cycles
   BENCH PASS
   run.test=bist_faults,macro_fault=all.seed1.log:
   bench: test bist_faults, 6356 cycles, 16 writes, 16 b responses, 0 mirror packets, worst table access 0 regs cycles, worst completion 6 cycles
   BENCH PASS

The same lines stand in the seed2, seed3 and all-ones runs of both tests, and in the eight runs on the synthesized
netlist.

What followed from it. Every ``scan_out`` gets a net of its own (commit e23ffae), every port gets a buffer and the
ECO repairs slew last (route-4); sign-off has not measured either yet. No change has been made for the drop.

The run took 3 hours 12 minutes on three jobs, most of it in the audits of the clocks, sdc, constrained and
exceptions checks, about 30 minutes a mode, while other jobs shared the machine. Its figures were written to
``runs/signoff.csv`` by ``--record``. The port registers that miss the clocks check sit behind the device write
data and are clocked late on the extracted wires, as route-3 found with its own probe. The mutants figure is that of the testbench before the idle-window check (commit 78efcdf), which leaves one
survivor; with that check a run of ``--only bench,mutants`` caught all 30 mutants.
