signoff-4: sign-off's checks in groups on route-8 and route-9
=============================================================

Sign-off's slack and electrical checks ran on two layouts of run route-9, and its clocks check ran alone on the
route-8 layout (f17), each into its own folder, with the synthesized netlist of commit ea370bc:

- f17 (route-8, commit 529526f): ``--only clocks``, which had not finished within an hour in run signoff-3;
- g1 (f17's routed database with the ECO's routed-timing repair, commit 93b4e32): ``--only slack,electrical``;
- h5 (route-9's h1 route with test signals free in repair and the plain limit repair before the hook, commit
  41cd7be): ``--only slack,electrical``.

.. code-block:: text

   f17  OPEN  clocks       40 of 44 items passed, 3059 s
          fail slew/func/TT: 66.31 ps (at most 60), u_staging.g_bank[5].u_bank.u_low.rdata[135]$_DFFE_PP_/CLK;
               12 of 45395 pins over (the same in shift, capture and tap)
   g1   OPEN  electrical   21 of 25 items passed, 1092 s
          fail slew/func/SS: 18 pins over; worst load_slew188532/A 0.4107 ns (at most 0.32)
   g1   OPEN  slack        80 of 84 items passed, 1100 s
          fail hold/func/FF: -0.001858 ns (at least 0), u_tracker.g_segment[0].u_segment.rack_qp_q[2][6]$_DFFE_PP_/QN
               to u_tracker.g_segment[0].u_segment.g_entry[10].psn_q[5]$_DFFE_PP_/SI; 15 of 97998 endpoints miss
          figures: setup_slack_ns=0 hold_slack_ns=-0.001858
   h5   FAIL  electrical   25 of 26 items passed, 1127 s
          fail pending/*: nothing fails under the pending row fanon_wme:electrical: remove the row
   h5   OPEN  slack        80 of 84 items passed, 1134 s
          fail hold/func/FF: -0.000316 ns (at least 0), u_tracker.rack_qp_q[7]$_DFFE_PP_/QN
               to u_tracker.g_segment[0].u_segment.rack_qp_q[2][7]$_DFFE_PP_/D; 1 of 97986 endpoints miss
          figures: setup_slack_ns=0 hold_slack_ns=-0.000316

On f17 every port register lies within sign-off's port skew bound at SS, TT and FF, so the clock distribution of
run clock-1 closes the class of signoff-2's 15 late port registers. Twelve clock pins of one staging bank's read
registers were over the 60 ps slew limit at TT, under a leaf whose slew the flow's own report put at 84.1 ps at
SS. On route-9's layouts the flow's worst clock pin slew at SS is 50.4 to 65.5 ps.

Setup met at sign-off on both route-9 layouts. On g1, 13 of the 18 slew pins lay on the ``~test_mode`` nets that
repair had taken for constants and 5 were SE pins; with the test signals free in repair (h5) the electrical check
passed in every mode and failed only on its stale pending row. Hold at FF read 2.2 ps (g1) and 4.5 ps (h5) worse at
sign-off than in the flow, on tracker paths whose capturing clock passes a clock buffer that drives 19 fF in 77 ps
at FF (``clkbuf_8_27__f_core_clk``). The ECO therefore keeps 4 ps of hold in hand, and the last layout of route-9
ends at +5.2 ps in the flow.

Not run in these groups: every other check; the whole run on the last layout of route-9 is run signoff-5.
