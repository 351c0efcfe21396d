recovery-1: hold buffers, clock sinks, insertion delay and power of release 1.0
===============================================================================

Figures of the release 1.0 layout (commit 44a1666, run signoff-7), read from the stage databases of the released
build and from sign-off's power table of that run. They are the starting point of the clock and hold work that
follows (run clock-4). The scripts are ``make hold-buffers``, ``make check-sink-moves`` and ``make power-classes``
(``scripts/analysis.mk``).

Hold buffers by cause
---------------------

A hold buffer's cause is read from the chain of buffers that it belongs to. A sink at a macro input comes first,
then an SI pin or a lockup latch's D pin (scan shift), then a chain driven by an input port, then one that ends at
an output port, and the rest count as register to register. The flow writes no DEF of global routing or of the ECO,
so these two were written from their databases for this count.

.. list-table:: Hold buffers present after each stage, release 1.0
   :header-rows: 1

   * - stage
     - macro input
     - scan shift
     - port input
     - port output
     - register to register
     - total
   * - clock tree
     - 8,898
     - 0
     - 2,726
     - 0
     - 210
     - 11,834
   * - global route
     - 9,103
     - 1,168
     - 4,278
     - 93
     - 767
     - 15,409
   * - final
     - 9,103
     - 1,173
     - 4,278
     - 93
     - 767
     - 15,414

Every scan shift buffer lies between registers on different clock leaf nets (1,128), or behind a ``scan_in`` port
(45). The port inputs need hold because the port budgets count from the mean clock arrival while the capture
register's clock is timed late and the reference early: at FF on the tree stage's database, ``dev_wdata[5]`` needed
four BUFx2 ahead of ``u_ingress.w_in[70]``, whose clock read 34.6 ps after the reference register's.

Clock sinks moved after the tree
--------------------------------

.. code-block:: text

   kind            compared   over 0   over 1   over 2   over 5  over 10
   register           45379    39330    11798     6459     1642       86
   clock gate          2415     2411     2364     2246     1748      982
   lockup latch          16        3        1        0        0        0
   all                47810    41744    14163     8705     3390     1068
   check_sink_moves: FAIL 8705 sinks moved over 2 um, 0 removed and 0 added after the tree

The reference is the placement, the database on which the tree was built. 1,026 of the moves over 10 um happen
between the placement and the stitched database, so nearly all of them are made in the tree stage. The largest are
the 17 top-level clock gates (``clockgate$_22`` by 444 um), which the tree builder places itself.

Insertion delay
---------------

The flow's reports give the mean core_clk arrival at SS as 373.9 ps on placed wires after the tree stage, 475.3 ps
on the global route estimate and 437.5 ps extracted. The same tree read 384.9 ps placed and 386.3 ps extracted in
run clock-1, so the tree itself is not later now. Its wires gain 64 ps between placement and extraction, where
clock-1's gained 1.4 ps. The clock-1 databases are not kept, so the two routes cannot be compared wire by wire.

The arrival at each level of the tree was read on the three databases of the release build (late arrivals with
derates, so about 15% above the reports' midpoints):

.. list-table:: Mean late arrival at SS at the input of each tree level, ps
   :header-rows: 1

   * - level
     - placed
     - global route
     - extracted
     - gained, placed to extracted
   * - 1 (after the root net)
     - 61
     - 95
     - 79
     - 18
   * - 4
     - 191
     - 245
     - 216
     - 25
   * - 8
     - 316
     - 399
     - 352
     - 36
   * - 11
     - 408
     - 495
     - 446
     - 38
   * - registers
     - 432.6
     - 518.5
     - 469.5
     - 36.9

Half of the gain lies on the root net. Its route from the BUFx16f at the east pin to the first branch is 200 um
long for 135 um between the two cells, 68 um of it vertical on M7. Most of the rest lies on the upper trunk levels
(the level-5 nets run 279 um for 221 and 226 um). Below level 8 the gain is 2 ps, so registers moved after the tree
add little to the mean. The tree itself had 11 to 13 levels because the builder balanced all registers to the gated
branches: it put a buffer below 2,195 of the 2,415 clock gates, and two to four buffer levels below 219 gates whose
16 registers lay up to 339 um apart. The regs_clk divider's gate drives 221 registers spread over 395 um.

Power and area by class
-----------------------

.. code-block:: text

   class             cells    cell_um2   macro_um2   power_mw   share
   macros               23        0.00    29181.26    210.851   70.1%
   clock tree         6882     1690.54        0.00     29.555    9.8%
   hold buffers      15414     1297.02        0.00      1.815    0.6%
   other cells      433418   33192.96        0.00     58.627   19.5%
   total            455737   36180.52   29181.26    300.849  100.0%

Macro power is the table's 110.851 mW and the 100 mW that the limits add for the macros. Other cells include
296,035 fill, decap and tap cells of 8,159.89 um2 with no power. The standard cells without them take 28,020.63 um2,
which equals sign-off's cell area. The clock class comes to sign-off's own clock figure of 29.555 mW.

The hold buffers take 4.6% of that area and 0.6% of the power. The clock tree takes ten times their power.
