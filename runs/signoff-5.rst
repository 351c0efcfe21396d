signoff-5: whole sign-off run on route-9 from a clean clone
===========================================================

``make signoff`` ran in a fresh clone of commit f57fe72 with an empty build folder: synthesis, every flow stage from
the floorplan at eight threads, the GDS, then ``signoff run signoff/fanon_wme.toml -j 4``. The rebuilt final DEF is
equal byte for byte to that of route-9's h10 (setup 0, hold +5.2 ps, 15,414 hold buffers, 0 router markers). The
pending list was empty. The whole make took 7,546 s, of which the sign-off run took 6,346 s. The hand-off views of
run views-2 were built beside it from a copy of the build, and memory in use on the machine stayed under 35 GB.

.. code-block:: text

   PASS  size, placement, structure, design, bench, crossings, coverage, grid, lvs, equiv, power, rtl,
         parasitics, electrical, corners, slack, ir, macros, gatesim, routing, drc, mutants, exceptions,
         constrained, sdc, goals, faults
   PASS  slack        84 of 84 items passed, 2031 s
   PASS  electrical   25 of 25 items passed, 2018 s
   PASS  ir           drop/VDD 2.2654 % (at most 2.4), 15.9 mV at u_cmpl_table.g_bank[0].g_half[1].u_rf.u_macro
                      drop/VSS 2.3299 % (at most 2.4), 16.3 mV at u_fabric._2896_ (115.749, 124.2)
   PASS  drc          3 of 3 items passed, 5064 s
          note: the deck ran on 153 of the die's 765 windows; --seed draws others
   FAIL  clocks       40 of 44 items passed, 6342 s
          fail slew/func/TT: 63.625 ps (at most 60), u_hdr_build.u_out_slice.out_data[651]$_DFFE_PP_/CLK;
               1 of 45395 pins over (the same in shift, capture and tap)
   FAIL  record       15 of 18 items passed, 0 s
          fail setup_slack_ns: 0, recorded as -0.019927 (within 0.0136)
          fail synth_cells: 1.1811e+05, recorded as 1.1424e+05 (within 2.28e+03)
          fail wire_length_um: 2.2453e+06, recorded as 2.1362e+06 (within 4.27e+04)
   N/A   lock (the clone has no lock folder beside it), rebuilt, frozen, antenna, levels
   SIGNOFF FAIL fanon_wme (not signed off): 27 passed; failed: clocks, record

.. list-table:: Against the last whole run
   :header-rows: 1

   * - figure
     - signoff-2 (route-3)
     - signoff-5 (route-9)
   * - setup / hold slack
     - -19.9 ps on 22 ends / +3.0 ps
     - 0 / +4.9 ps, every mode and corner
   * - slew, ports without a buffer
     - 401 pins over, 657
     - none, none
   * - static drop VDD / VSS
     - 4.10% / 4.72%
     - 2.27% / 2.33%
   * - port registers off the mean clock arrival
     - 15 of 3,699 over 34 ps, worst 64.8 ps
     - none over, 28.3 ps at most at SS
   * - clock-pin slew at TT
     - passed
     - 1 pin at 63.6 ps
   * - power at the workload (TT)
     - 296.9 mW
     - 300.9 mW
   * - synthesized cells
     - 114,245
     - 118,111
   * - mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The one clock pin over the limit belongs to a port register of the header builder's output slice. The setup repair
of the clock tree stage, which places cells again after the tree is built, moved it 25 um towards its port buffer,
away from the other 14 registers of its clock gate (this sentence first said that placement pulled it; the
databases of the build show the move in the tree stage, run clock-3). Their net, driven by a
BUFx16f, takes 123 um of wire for sinks that lie within 35 um of each other, so its route detours; the far register
stands in the crowded port band along the south edge. The flow's own report put the same pin at 65.5 ps at SS, and
sign-off read 63.6 ps at TT. The router's repair of a routed tree, asked for 50 ps at SS, took its round back
because hold worsened, so no change was kept. The row in ``signoff/pending`` carries the item.

The record check compares the run's figures with ``runs/signoff.csv``, which held those of signoff-2. The
registered ports, the clock tree, the row-end straps and the closed setup moved three of them by more than 2%, so
the size, placement, routing and slack checks were run again with ``--record`` on the same build to write the file
anew (run signoff-6).

Not run: ``signoff run --release``, since the run did not pass. The project's own checks that ``make signoff`` runs
after the verdict did not run there, since make stopped at the failing verdict. They ran afterwards on a copy of the
same build (``make check-floorplan check-sources check-scan scan-sim check-slvt check-xprop``) and passed in 36 s,
with an SLVT share of 12.21% against 32%. The lock check needs the lock folder beside the project and passed
separately (``signoff lock``: LOCK PASS).
