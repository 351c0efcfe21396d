signoff-6: figures of record renewed on route-9
===============================================

Run signoff-5 failed its record check because ``runs/signoff.csv`` still held the figures of signoff-2 (route-3),
and three of them had moved by more than 2% with the registered ports, the new clock tree and grid, and the
closed setup. On the same build of commit f57fe72 (the layout of signoff-5), the checks that give those figures ran
again with ``--record``:

.. code-block:: text

   signoff run signoff/fanon_wme.toml -j 4 --only size,placement,routing,slack --record
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  slack        84 of 84 items passed, 1216 s
   PASS  routing      6 of 6 items passed, 1726 s
   N/A   record       8 figures were written to runs/signoff.csv, not compared

.. list-table:: Figures written
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-6
   * - setup_slack_ns
     - -0.019927
     - 0
   * - hold_slack_ns
     - 0.003028
     - 0.004899
   * - synth_cells
     - 114,245
     - 118,111
   * - cell_area_um2
     - 28,378.9
     - 28,020.8
   * - wire_length_um
     - 2.13617e+06
     - 2.24533e+06

The file's other figures kept their values, among them the bench, power and exception figures of signoff-2, which
lie within 2% of signoff-5's (power 296.9 against 300.9 mW). No whole run has yet been compared with the renewed
file.
