signoff-9: release 1.1, the whole sign-off under the release bars from a clean clone
====================================================================================

``make release SIGNOFF_JOBS=8`` ran in a fresh clone of commit f683276, with an empty build folder, an empty
``HOME``, an empty ``signoff/pending`` and nothing else running on the machine. The clone stood beside the locked
files, so sign-off's lock check was judged. The target is ``make signoff`` with ``--release`` added to the
sign-off command. It ran synthesis, every flow stage from the floorplan at eight threads and the GDS, then
``signoff run signoff/fanon_wme.toml -j 8 --release``, and then the project's own checks that ``make signoff``
runs after the verdict. The whole make took 7,697 s:

- synthesis, the flow and the GDS: 17 minutes (final DEF at 14 minutes);
- the sign-off run: about 6,630 s;
- the own checks: about a minute.

The largest process held 19.6 GB. The final DEF is byte for byte that of layout r2 (runs clock-4 and signoff-8).

This is the release run of release 1.1. Commit f683276 is the released design and flow.

.. code-block:: text

   signoff 1.6d: fanon_wme (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 779 s
   PASS  equiv        6 of 6 items passed, 1119 s
   PASS  slack        84 of 84 items passed, 2162 s
           setup/func/SS: 0 ns; hold/func/FF: 0.00541 ns
   PASS  ir           drop/VDD 2.2619 % (at most 2.4); drop/VSS 2.3296 % (at most 2.4)
   PASS  drc          3 of 3 items passed, 2459 s
           note: the deck ran on 153 of the die's 765 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2520 s
   PASS  clocks       44 of 44 items passed, 6546 s
           slew/func/TT: 35.377 ps (at most 60), u_cmpl_table.bist_addr_q[2]$_DFF_P_/CLK; 0 of 45395 pins over
           port_skew/func/SS/core_clk: 0.015196 ns (at most 0.034), 0 of 2153 port registers over
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fanon_wme: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The other passed checks were size, structure, placement, design, bench, grid, coverage, crossings, rtl, gatesim,
power, macros, parasitics, electrical, corners, routing, exceptions, constrained, sdc, goals and faults. After the
verdict, ``make`` ran the own checks on the same build, and all passed:

.. code-block:: text

   check_floorplan: all checks pass
   check_sources: PASS
   check_scan: lengths 2832 2832 2832 2832 2832 2832 2832 2833 2832 2832 2832 2832 2832 2832 2832 2836 (spread 0.141%)
   check_scan: 16 lockup latches
   SCAN SHIFT PASS: 16 chains, 2964 shift cycles of 10.0 ns after test_setup, 12 valid and ready outputs at 0
   check_slvt: PASS SLVT share 14.13% against at most 32%
   XPROP PASS: 17 control outputs known from each reset's release, 400 core_clk cycles checked

Every figure equals that of the record run signoff-8, and the record check held them to ``runs/signoff.csv``.

.. list-table:: Release 1.0 and release 1.1
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-7, 44a1666)
     - release 1.1 (signoff-9, f683276)
   * - verdict
     - PASS under the release bars, lock not applicable (no lock folder beside the clone)
     - PASS under the release bars, lock judged
   * - setup / hold WNS, every mode and corner
     - 0 / +5.0 ps
     - 0 / +5.4 ps
   * - clock-pin slew at TT, at most 60 ps
     - 38.6 ps
     - 35.4 ps
   * - port registers off the mean ``core_clk`` arrival, at most 34 ps
     - 20.0 ps (SS)
     - 15.2 ps (SS), 11.2 ps (TT), 10.1 ps (FF)
   * - mean ``core_clk`` arrival at SS / TT / FF (sign-off)
     - not recorded by sign-off
     - 380.4 / 300.4 / 258.5 ps
   * - static drop VDD / VSS, at most 2.4%
     - 2.27% / 2.33%
     - 2.26% / 2.33%
   * - power at the workload (TT)
     - 300.8 mW
     - 301.4 mW (clock 32.0 mW)
   * - standard-cell area / placed cells
     - 28,020.8 um2 / 159,702
     - 26,963.4 um2 / 147,762
   * - wire length
     - 2.2445 m
     - 2.2139 m
   * - SLVT share
     - 12.21%
     - 14.13%
   * - mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - whole make from a clean clone
     - 8,838 s (sign-off at -j 4)
     - 7,697 s (sign-off at -j 8)

Further DRC draws on the released layout
----------------------------------------

Sign-off's drc group ran alone on the build of this release run, with five further draws of windows, each into its
own folder: seeds 2 and 3 side by side at ``-j 7``, then seeds 4, 5 and 6 side by side at ``-j 4``, each as
``signoff run signoff/fanon_wme.toml -j N --only drc --seed S --out build/signoff/drc_seedS``. Each passed:

.. code-block:: text

   seed 2   PASS  drc  3 of 3 items passed,  914 s   note: 166324 markers lie in 16 rules that stock blocks break too
   seed 3   PASS  drc  3 of 3 items passed,  913 s   note: 168061 markers lie in 15 rules that stock blocks break too
   seed 4   PASS  drc  3 of 3 items passed, 1520 s   note: 165065 markers lie in 16 rules that stock blocks break too
   seed 5   PASS  drc  3 of 3 items passed, 1546 s   note: 169421 markers lie in 15 rules that stock blocks break too
   seed 6   PASS  drc  3 of 3 items passed, 1630 s   note: 167140 markers lie in 15 rules that stock blocks break too

``make drc-windows`` over the release run's default draw and the five further draws:

.. code-block:: text

   build/signoff/fanon_wme: 153 windows of 765, 0 judged by an earlier run here
   build/signoff/drc_seed2: 153 windows of 765, 45 judged by an earlier run here
   build/signoff/drc_seed3: 153 windows of 765, 70 judged by an earlier run here
   build/signoff/drc_seed4: 153 windows of 765, 98 judged by an earlier run here
   build/signoff/drc_seed5: 153 windows of 765, 118 judged by an earlier run here
   build/signoff/drc_seed6: 153 windows of 765, 124 judged by an earlier run here
   drc-windows: 463 distinct windows of 765 judged by 6 runs

Six draws judged 463 distinct windows of the die's 765, and all passed. The other 302 windows were not checked.
The draws overlap more than independent draws of equal weight would (seed 6 shares 124 windows with the earlier
five, where about 87 would be expected), so a further draw adds fewer new windows each time. The default draw of
this run and of signoff-8, and seed 2 here and in run drc-1 on the build of the project, name the same windows, as
the final DEF is the same.

Not run, and what the pass rests on
-----------------------------------

- DRC judged 463 of the die's 765 windows in six draws; 302 were not checked.
- The macros' timing and power come from typical-only views (with the 10% derate of the constraints), and
  their pins are black boxes to the DRC deck. Every figure through a macro is an estimate.
- The power and drop figures use activity from a simulation without cell delays, so glitch power is left out.
- The BIST of the final netlist (run views-4) and the shift simulation ran without cell delays.
