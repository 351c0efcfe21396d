clock-2: macro clocks hung for hold at the fast corner
======================================================

Flow of commit 2971764 on the placed database of route-8 (f17, netlist of commit ea370bc), with the clock tree,
scan stitch and global route stages run on four threads. The figures before the change are route-8's own stage
summaries, and its macro leads were read afresh from its databases with ``flow/clock_report.tcl``. Detailed
routing, the ECO, finish and sign-off were not run.

Cause
-----

Once the tree is built, each macro's clock pins hang on a tree net through a BUFx12f of their own. The net was
chosen on slow-corner arrivals, 50 ps ahead of the mean of the registers that write the macro, with the buffer
priced at 35 ps. At FF the tree's delays shrink to about two thirds while the macros' hold time stays at 50 ps,
and the writer whose data arrives first is earlier than the mean. On route-8's tree every macro clock led its
earliest writer by -7.7 to 17.0 ps at FF, against the 21.1 to 24.9 ps that FF hold needs, and the tree stage padded
the macro inputs: 7,793 of its 10,997 hold buffers have a macro pin in their fanout.

Change
------

The target is set at FF. The timer gives, at the fast corner, the clock arrival and the launch (clock plus
clock-to-Q) of every register behind the macro's inputs through buffers and inverters. The macro's clock pin must
arrive 58 ps before the first launch (50 ps of hold and 8 ps of hold uncertainty), and the target keeps the hold
repair's 5 ps on top. A candidate net within 100 um is priced by its FF arrival at its driver, 0.15 ps per micron
of wire to the buffer, and the buffer with its wire to the clock pin at its FF delay as measured on trial c3 below:

.. list-table:: BUFx12f and its wire to the clock pin at FF, placed wires (ps)
   :header-rows: 1

   * - macro
     - measured
     - priced
   * - ``fakeram7_64x256`` (16 staging macros)
     - 32.0 to 34.6
     - 34
   * - ``fakeram7_256x32`` (sequence table)
     - 29.6
     - 30
   * - ``fakeregfile_128x64`` (register files, two clock pins)
     - 39.9 to 42.1
     - 41
   * - ``fakeram_256x128`` (descriptor tables)
     - 46.8 to 48.1
     - 47

A net whose clock would come late counts its miss twice, since a late clock costs hold buffers and an early one
only setup into the macro. The buffers stay BUFx12f (set dont-touch), as the price assumes.

``reports/cts_macro_lead.rpt`` is now written from the macro procedures in ``flow/macro_clock.tcl``. It gives each
macro clock pin's arrival and that of its earliest writer at SS and FF (midway between early and late), the lead at
both corners, the lead that FF hold needs (58 ps less the writer's clock-to-Q at FF), the shortfall, and the worst
hold slack at FF, setup slack into the macro and read-path slack at SS at the macro's pins. It is written before the
hold repair, so its hold column shows what the lead alone gives. The stage writes its database and then exits 1 if
any pin falls more than 5 ps short (a negative shortfall is a margin). The need leaves out the wire from the
writer, and in trials c2 to c4 the timer's hold slack at a macro's inputs lay at most 5.7 ps below the lead's margin
over the need, so a macro within 5 ps of its need takes at most one hold buffer (a BUFx2, about 15 ps at FF) on its
earliest inputs.
``flow/clock_report.tcl`` writes and checks the same for any stage's database.

.. code-block:: text

   pin                                             clk_ss  clk_ff writer_ss writer_ff lead_ss lead_ff need_ff  short hold_ff
   u_desc_table.u_low.u_macro/clk                   301.3   201.8   368.0   239.4    66.7    37.6    24.0  -13.6    16.2
   u_seq_table.u_psn.u_macro/clk                    322.4   210.7   361.7   235.9    39.3    25.2    21.8   -3.4    12.7
   u_staging.g_bank[1].u_bank.u_low.u_macro/clk     320.5   210.6   369.2   236.6    48.7    26.0    24.5   -1.6    11.4
   largest shortfall -1.1 ps

The check was seen to fail twice. The clock report script on route-8's ``cts.odb`` exited 1 with ``clock report: a
macro clock lead is 29.8 ps short of FF hold, over the 5.0 ps allowed``, every one of the 27 pins flagged. Trial c5,
with the buffers moved to the driver of the chosen net and the prices unchanged, stopped the tree stage with exit
1 after writing its database: ``cts: a macro clock lead is 60.8 ps short of FF hold, over the 5.0 ps allowed``.

Trials
------

.. list-table:: Trials from route-8's placement, stage summaries
   :header-rows: 1

   * - trial
     - macro buffer, price at FF
     - tree stage: hold buffers, largest shortfall
     - global route: setup WNS, TNS, failing ends; hold WNS
   * - route-8
     - mid-height beside the macro, 35 ps (set at SS)
     - 10,997; 29.8 ps (read afresh)
     - -77.9 ps, -7,423 ps, 514; -1.2 ps
   * - c2
     - beside the clock pin, 30 ps
     - 3,298; -14.5 ps
     - -136.4 ps, -19,539 ps, 729; -0.7 ps
   * - c3
     - mid-height, 35 ps
     - 4,689; +1.0 ps
     - -110.3 ps, -11,311 ps, 492; +2.4 ps
   * - c4 (kept)
     - mid-height, by macro as above
     - 4,065; -1.1 ps
     - -95.5 ps, -8,246 ps, 447; +2.6 ps
   * - c5
     - at the chosen net's driver, by macro
     - stage failed, +60.8 ps
     - not run

In c2 the buffers stood in the 0.1 um seam between stacked staging macros, and at global route a level-3 trunk net
above the staging banks (``clknet_3_2_0_core_clk``) took 81 route guides against 34 in route-8, which made the
stage below it 31 ps slower at SS. The buffers went back to mid-height for c3. c3 missed its needs by up to 1.0 ps
at the tree stage, with the descriptor tables and register files priced 5 to 13 ps too fast, which c4's prices
per macro corrected.

Result
------

.. list-table:: route-8 before and clock-2 (c4) after; macro figures read afresh with placed and global-route wires (ps)
   :header-rows: 1

   * - figure
     - route-8
     - clock-2
   * - hold buffers after the tree stage
     - 10,997
     - 4,065
   * - of them with a macro pin in their fanout
     - 7,793
     - 795
   * - hold ends failing before the tree stage's repair
     - 3,150
     - 1,030
   * - tree stage: setup WNS, hold WNS (failing ends)
     - +0.4, +7.6 (0, 0)
     - +1.3, +8.0 (0, 0)
   * - global route: setup WNS, TNS (failing ends)
     - -77.9, -7,423 (514)
     - -95.5, -8,246 (447)
   * - global route: hold WNS (failing ends)
     - -1.2 (2)
     - +2.6 (0)
   * - hold buffers after global route
     - 11,481
     - 7,160
   * - macro lead at FF, tree stage / global route
     - -7.7 to 17.0 / -6.8 to 20.6
     - 26.2 to 40.4 / 20.8 to 66.5
   * - macro lead at SS, tree stage / global route
     - 6.5 to 31.6 / -4.2 to 36.3
     - 48.4 to 75.2 / 46.5 to 105.0
   * - lead that FF hold needs, tree stage / global route
     - 21.1 to 24.9 / 0.2 to 24.2
     - 18.1 to 24.9 / 16.1 to 21.3
   * - largest shortfall, tree stage / global route
     - 29.8 / 27.0 (every pin short)
     - -1.9 / -2.1 (none short)
   * - worst hold slack at FF at macro inputs, tree stage / global route
     - +5.5 / +5.6
     - +8.6 / +12.2
   * - worst setup slack at SS into the macros, tree stage / global route
     - +144.6 / +97.0
     - +110.3 / +95.5
   * - worst setup slack at SS of the macros' read paths, tree stage / global route
     - +353.1 / +279.2
     - +400.9 / +343.5

Every macro now meets its FF hold by its lead at the tree stage and still at global route, and the tree stage
inserts 6,932 fewer hold buffers. The macros' read paths gain from the earlier clock and setup into the macros keeps
95 ps, so neither is near the worst paths.

Global route is not better. Its setup WNS is 17.6 ps worse and its TNS 11% worse on 67 fewer failing ends, and the
global route stage adds 3,095 hold buffers against route-8's 484, most of them at register D and scan inputs. The
register clocks are the same as route-8's at the tree stage (mean 407.5 ps at SS, 17.1 ps from it at most), but at
global route their mean is 19.7 ps later than route-8's and the latest register 70 ps later. The worst path runs from
``u_table_window.pt_done_q`` across the die to ``u_csr.core_state[0]`` (-95.5 ps) with its launching clock 104 ps
after the capturing one, and the latest registers (``u_staging.out_data[1]``) sit under the same level-3 trunk net as
in c2, whose stage is again 23 ps slower than route-8's, and under the level-7 net that feeds a descriptor
table's buffer (10 ps slower).
Each trial's worst path lay elsewhere (c2 and c3 in the staging read collection, from ``read_return_slice``), so how
much of this comes from the change and how much from the router's spread between runs is not settled.

Not run: detailed routing, since global route was not better, and so the ECO, finish, extraction and sign-off.
Sign-off hold at FF on the macro inputs is therefore unchecked, and the leads were read in the func mode only.

Carried through detailed routing and the ECO on the placement of run route-9 (layout h3), the rule ended at
-70.7 ps on 252 ends where the same flow without it met setup, so it was taken out of the flow again; review row
V2 stays open. Its commits (57396a3 to f510eb1) remain in the history.
