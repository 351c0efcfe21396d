signoff-12: record run of release 1.3 (route-14)
================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran on route-14's layout at commit 0215401, with no stage
rebuilt (every stage's input stamps matched those of route-14). It repeats signoff-11, which ended with the
machine's session before its verdict. The run started at 08:05 and gave its verdict after 11,228 s; the project's
own checks that ``make signoff`` runs after it took a few minutes more.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 90 s
   PASS  placement    4 of 4 items passed, 133 s
   PASS  structure    7 of 7 items passed, 163 s
   PASS  design       14 of 14 items passed, 169 s
   PASS  grid         7 of 7 items passed, 230 s
   PASS  bench        16 of 16 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 623 s
   PASS  crossings    14 of 14 items passed, 713 s
   PASS  equiv        6 of 6 items passed, 1542 s
   PASS  rtl          6 of 6 items passed, 1956 s
   PASS  gatesim      24 of 24 items passed, 2849 s
   PASS  power        4 of 4 items passed, 2894 s
   PASS  macros       19 of 19 items passed, 3035 s
   PASS  lvs          7 of 7 items passed, 3066 s
   PASS  parasitics   3 of 3 items passed, 3278 s
   PASS  electrical   25 of 25 items passed, 3280 s
   PASS  slack        84 of 84 items passed, 3322 s
   PASS  corners      17 of 17 items passed, 3322 s
   PASS  ir           2 of 2 items passed, 3685 s
   PASS  mutants      2 of 2 items passed, 4272 s
   PASS  drc          3 of 3 items passed, 4331 s
   PASS  routing      6 of 6 items passed, 8665 s
   PASS  exceptions   3 of 3 items passed, 11194 s
   PASS  constrained  33 of 33 items passed, 11203 s
   PASS  clocks       44 of 44 items passed, 11204 s
   PASS  sdc          43 of 43 items passed, 11228 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 248 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fanon_wme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The per-mode audits of the constraints at SS took about 70 minutes each (func, capture and shift side by side, tap
after them) and set the run's length. ``runs/signoff.csv`` now holds this run's figures.

Figures
-------

Read from the run's ``report.json`` and its items.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-10)
     - Release 1.3 (this run)
   * - Setup, every mode
     - 0 ps
     - 0 ps at SS (the lockup latches' D pins, which borrow); +3.5 ps at TT and +65.3 ps at FF in func and
       capture; no failing end
   * - Hold, every mode
     - +5.41 ps
     - +1.6 ps at FF (``psn_q[11]`` to ``ack_borrow_q`` of tracker segment 3, entry 7), +11.3 ps at TT,
       +19.4 ps at SS; output hold at least +54.4 ps
   * - Static drop, VDD and VSS
     - 2.26%, 2.33%
     - 2.25% at a completion register file, 2.39% at a fabric cell (limit 2.4%)
   * - Port registers from the mean arrival, ``core_clk`` in func and capture
     - 15.2 / 11.2 / 10.1 ps
     - 23.7 / 20.3 / 18.4 ps at SS / TT / FF (limit 34 ps; 2,962 port registers); ``regs_clk`` 16.8 ps
       (limit 68 ps); shift 48.3 ps over 44,794 scan flops (limit 500 ps)
   * - Mean clock arrival, ``core_clk`` at SS / TT / FF
     - 380.7 ps at SS
     - 374.7 / 296.5 / 255.5 ps
   * - Clock-pin slew at TT
     - 35.4 ps
     - 27.7 ps (limit 60 ps)
   * - Power at the workload, TT
     - 301.4 mW
     - 303.8 mW: macros 210.9, clock tree 31.9, hold cells 0.3, other cells 60.6 (``make power-classes``)
   * - Cell area, placed cells
     - 26,968 um2
     - 27,373 um2, 147,135 cells
   * - Synthesized cells (sign-off's count)
     - 118,200
     - 121,633
   * - Wire length
     - 2.216 m
     - 2.249 m, 0 router violations
   * - Timed endpoints, exceptions
     - 400,767, 8
     - 447,765 (``scan_en`` now timed), 8 with 616 ends, each with a reason
   * - Bench, coverage, mutants
     - 16 of 16, 100% of mutants
     - 16 of 16; lines 99.7%, branches 96.9%; 100% of mutants; gate simulation 24 of 24
   * - DRC
     - 153 windows of the default draw
     - 153 windows of the default draw; further draws in run drc-3

The project's own checks that ``make signoff`` runs after the verdict passed in the same command:
check-floorplan (with the starting utilization of 58.38% against 57 +- 1 listed in ``signoff/pending``, which it
prints as ``FAIL (listed in pending)``), check-sources (225 feed points on each rail), check-scan (16 chains of
2,831 to 2,835 flops, spread 0.141%, 16 lockup latches), the shift simulation (2,963 shift cycles, the twelve valid
and ready outputs at 0), check-slvt (13.83%) and the four-state check (17 control outputs known from each reset's
release).

What it decided
---------------

Release 1.3 is signed off by its record run. No release run (``make release`` from a clean clone) was made, since
it would take the flow's 45 minutes plus about 3 h 10 min of sign-off. The hold margin at FF is the thinnest of the
four releases.
