signoff-10: record run of release 1.2 (the patched layout)
==========================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran at commit 616e8c3 on the patched layout of run patch-1,
beside the locked files, in 133 minutes. For most of its first 52 minutes ``make views``, ``compare-views`` and
``bist-record`` ran beside it at four threads (run views-5), and for its last minutes the first DRC draw of run
drc-2.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 750 s
           note: placement: frozen.except allows 24 changes
           note: clock_tree: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed, 1112 s
   PASS  drc          3 of 3 items passed, 2804 s
           note: the deck ran on 153 of the die's 765 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 5353 s
   PASS  routing      6 of 6 items passed, 6136 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fanon_wme: 30 passed; not applicable: antenna, rebuilt, levels, record

The lock and the frozen check were judged. ``runs/signoff.csv`` is the file that this run wrote. The project's own
checks after the verdict passed: floorplan, feed points, scan (16 chains of 2,832 to 2,839 flops, spread 0.247%),
the shift simulation, SLVT (14.12%), the four-state check, the patch report with its check of the patched netlist
against the new one, and the clock sinks against the start (0 moved, the 3 new registers as the only additions).

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-9)
     - Release 1.2 (this run)
   * - Setup, every mode at SS and TT
     - 0 ps
     - 0 ps
   * - Hold at FF, every mode
     - +5.41 ps
     - +5.41 ps
   * - Clock-pin slew at TT
     - 35.4 ps
     - 35.4 ps
   * - Port skew, ``core_clk`` at SS, TT, FF
     - 15.2, 11.2, 10.1 ps
     - 15.2, 11.2, 10.1 ps
   * - Static drop, VDD and VSS
     - 2.26%, 2.33%
     - 2.26%, 2.33%
   * - Power at the workload, TT
     - 301.421 mW
     - 301.429 mW (clock 31.96 mW)
   * - Cell area
     - 26,963.4 um2
     - 26,968.0 um2
   * - Wire length
     - 2,213,920 um
     - 2,216,160 um
   * - Synthesized cells
     - 118,111
     - 118,200
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - not applicable
     - 73, 24, 0, 0; 857

Sign-off counts as rerouted the 760 nets whose wiring changed, the 73 new nets and the 24 removed ones. Of the 760,
632 were moved by the router and the patch did not touch their pins (run patch-1).

The DRC draw of this run judged 153 windows of the patched layout. The windows that hold the patch, and the further
draws, are in run drc-2.
