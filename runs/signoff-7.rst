signoff-7: release 1.0, the whole sign-off under the release bars from a clean clone
===================================================================================

``make release`` ran in a fresh clone of commit 44a1666 with an empty build folder and an empty
``signoff/pending``. The target is ``make signoff`` with ``--release`` added to the sign-off command. It ran
synthesis, every flow stage from the floorplan at eight threads and the GDS, then ``signoff run
signoff/fanon_wme.toml -j 4 --release``, and then the project's own checks that ``make signoff`` runs after the
verdict. The whole make took 8,838 s:

- synthesis, the flow and the GDS: about 25 minutes;
- the sign-off run: 7,148 s;
- the own checks: under a minute.

The final DEF is byte for byte that of run clock-3. Memory in use on the machine stayed under 32 GB, with the
views, the BIST record and the view comparison of runs views-3 and bist-3 running beside it on a copy of the build.

This is the release run of release 1.0. Commit 44a1666 is the released design and flow.

.. code-block:: text

   signoff 1.6d: fanon_wme (block, asap7)
   PASS  size, structure, placement, grid, design, lvs, rtl, coverage, bench, equiv, power, crossings,
         parasitics, electrical, ir, corners, slack, macros, gatesim, routing, drc, mutants, exceptions,
         clocks, constrained, sdc, goals, faults, record
   PASS  clocks       44 of 44 items passed, 7143 s
          slew/func/TT: 38.573 ps (at most 60), scan_lockup_4/CLK; 0 of 45395 pins over
          port_skew/func/SS/core_clk: 0.019966 ns (at most 0.034), 0 of 2153 port registers over
   PASS  slack        84 of 84 items passed, 2712 s
          setup/func/SS: 0 ns; hold/func/FF: 0.005004 ns
   PASS  ir           drop/VDD 2.2653 % (at most 2.4); drop/VSS 2.3291 % (at most 2.4)
   PASS  drc          3 of 3 items passed, 5329 s
          note: the deck ran on 153 of the die's 765 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s
   N/A   rebuilt, lock (the clone has no lock folder beside it), frozen, antenna, levels
   SIGNOFF PASS fanon_wme: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

After the verdict, ``make`` ran the own checks on the same build. All passed:

.. code-block:: text

   check_slvt: PASS SLVT share 12.21% against at most 32%
   SCAN SHIFT PASS: 16 chains, 2964 shift cycles of 10.0 ns after test_setup, 12 valid and ready outputs at 0
   XPROP PASS: 17 control outputs known from each reset's release, 400 core_clk cycles checked

The floorplan, source and scan checks ran before these, and the make ended with status 0. The lock check needs
the lock folder beside the project. ``signoff lock`` in the project printed LOCK PASS.

.. list-table:: Against the last whole run
   :header-rows: 1

   * - figure
     - signoff-5 (route-9, f57fe72)
     - signoff-7 (44a1666)
   * - verdict
     - FAIL (clocks, record)
     - PASS, under the release bars
   * - setup / hold slack
     - 0 / +4.9 ps
     - 0 / +5.0 ps, every mode and corner
   * - clock-pin slew at TT
     - 63.6 ps at ``out_data[651]``, 1 pin over 60 ps
     - 38.6 ps at ``scan_lockup_4``, none over
   * - port registers off the mean clock arrival, ``core_clk``
     - 28.3 ps at most (SS)
     - 20.0 ps at most (SS), 18.1 (TT), 17.9 (FF), against 34 ps
   * - static drop VDD / VSS
     - 2.27% / 2.33%
     - 2.27% / 2.33%
   * - power at the workload (TT)
     - 300.9 mW
     - 300.8 mW
   * - wire length
     - 2.2453 m
     - 2.2445 m
   * - synthesized cells
     - 118,111
     - 118,111
   * - mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The change between the two runs is the ECO's clock-sink step (run clock-3). It moved one register to a sibling
clock gate's net 1.1 um away.

Not run, and what the pass rests on
-----------------------------------

- DRC judged 153 of the die's 765 windows of 10 um, as the command draws them. Other windows were not checked.
- The macros' timing and power come from typical-only views (with the 10% derate of the constraints), and
  their pins are black boxes to the DRC deck. Every figure through a macro is an estimate.
- The power and drop figures use activity from a simulation without cell delays, so glitch power is left out.
- A plain ``make signoff`` (without ``--release``) ran after the release run, not before it, on the same build
  (below).

The plain run
-------------

After the release run, ``make signoff`` ran again in the same clone and build. It made no flow stage anew, since
no input had changed. It ran ``signoff run signoff/fanon_wme.toml -j 4`` and then the own checks, in 7,088 s, with
a clean-clone ``make test`` running beside it for its first 46 minutes. Its verdict and figures equal the release
run's:

.. code-block:: text

   PASS  clocks       44 of 44 items passed, 6881 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fanon_wme: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   check_slvt: PASS SLVT share 12.21% against at most 32%
   SCAN SHIFT PASS: 16 chains, 2964 shift cycles of 10.0 ns after test_setup, 12 valid and ready outputs at 0
   XPROP PASS: 17 control outputs known from each reset's release, 400 core_clk cycles checked

Setup 0, hold +5.0 ps, clock-pin slew 38.6 ps, port skew 20.0 ps, drop 2.33% and power 300.8 mW, as above.
