signoff-11: record run of release 1.3 (route-14)
================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran on route-14's layout (commit 33ab3ea). The hand-off views
(run views-6) were built beside its second start. Two earlier starts on the same layout were stopped, and each led to a change
before this run.

First start: crossings in shift
-------------------------------

.. code-block:: text

   FAIL  crossings    13 of 14 items passed, 717 s
         fail unlisted/shift: 2 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
         u_core_rst_sync.stage_q (core_clk), regs_rst_n (asynchronous) to u_regs_rst_sync.stage_q (core_clk).

With ``scan_en`` timed in the shift mode instead of held at 1, each reset reaches its synchronizer's first flop
through the flop's scan multiplexer in shift too. The reset crossing entry of ``signoff/fanon_wme.toml`` now lists
the shift mode (commit 123c2c7), and the run was started again.

Second start: gate simulation from a random start
-------------------------------------------------

Every other group that had reported passed (lock, size, placement, structure, design, grid, bench, coverage,
crossings, equiv, rtl, power, macros, ir, lvs, parasitics, electrical, slack, corners, mutants, drc), but:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 2865 s
         fail synth/test=small: fails from seed3: BENCH FAIL, after: ERROR cycle 6: register port active 3
         regs_clk cycles after regs_rst_n was sampled low (cycle 0): awready 1 wready 1 bvalid 0 arready 1 rvalid 0

and the same for the other eleven tests of the synthesized netlist at seed 3; the final netlist passed every seed.
A trace of that start (the run's own build with a probe of the divider, the register reset synchronizer and
``csr_awready``) showed that the divider's phase register, which has no reset, powered up at 0, so ``regs_clk``
had no edge at the first chip clock edge. The block first sampled ``regs_rst_n`` at the second chip edge and
cleared ``csr_awready`` at its own second edge after that, as the interface specification gives, but the bench
counted the reset from the first chip edge and looked one edge early. The bench now skips the first chip edge
after power-up in its register reset history, and the interface specification says that ``regs_clk`` may miss it
(commit 33ab3ea). The run was stopped and started again.

Record run
----------

The run started at 03:50 and had not ended when this record was written, with the audits of the constraints in
the func, capture and shift modes at SS still running after about an hour each. Every group that had reported
passed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 79 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 140 s
   PASS  structure    7 of 7 items passed, 163 s
   PASS  design       14 of 14 items passed, 166 s
   PASS  grid         7 of 7 items passed, 231 s
   PASS  bench        16 of 16 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 529 s
   PASS  crossings    14 of 14 items passed, 706 s
   PASS  equiv        6 of 6 items passed, 1682 s
   PASS  rtl          6 of 6 items passed, 2066 s
   PASS  gatesim      24 of 24 items passed, 2569 s
   PASS  lvs          7 of 7 items passed, 3270 s
   PASS  power        4 of 4 items passed, 3327 s
   PASS  parasitics   3 of 3 items passed, 3368 s
   PASS  electrical   25 of 25 items passed, 3370 s
   PASS  corners      17 of 17 items passed, 3400 s
   PASS  slack        84 of 84 items passed, 3402 s
   PASS  macros       19 of 19 items passed, 3742 s
   PASS  ir           2 of 2 items passed, 3958 s
   PASS  mutants      2 of 2 items passed, 4199 s
   PASS  drc          3 of 3 items passed, 4204 s
   PASS  routing      6 of 6 items passed, 8831 s

Not reported at that point: sdc, constrained, exceptions, clocks, goals, faults and the record. The run ended
with the machine's session before these reported, so it has no verdict, and it wrote no figures to
``runs/signoff.csv``. Run signoff-12 repeated it on the same layout.

.. list-table:: Figures read from the run's reports
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-10)
     - Release 1.3 (this run)
   * - Setup, every mode at SS, TT and FF
     - 0 ps
     - 0 ps (the lockup latches' D pins, which borrow); no failing end
   * - Hold at FF, every mode
     - +5.41 ps
     - +1.6 ps (``u_tracker.g_segment[3].u_segment.g_entry[7].ack_borrow_q``)
   * - Static drop, VDD and VSS
     - 2.26%, 2.33%
     - 2.25%, 2.39%
   * - DRC, default draw
     - 153 windows passed
     - 153 windows passed
   * - Gate simulation, synthesized and final netlists
     - 24 of 24
     - 24 of 24

The project's own checks that ``make signoff`` runs after the verdict ran alone on this layout and passed:
check-floorplan (with the starting utilization of 58.38% listed in ``signoff/pending``), check-sources,
check-scan (16 chains of 2,831 to 2,835 flops, 16 lockup latches), the shift simulation (2,963 shift cycles, the
twelve valid and ready outputs at 0), check-slvt (13.83%) and the four-state check (17 control outputs known from
each reset's release).
