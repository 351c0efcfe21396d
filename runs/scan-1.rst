scan-1: sixteen scan outputs on one net
=======================================

Stitching on the database of place-3 (flow of commit b105e30). The scan chain check and the shift simulation of
the stitched netlist, added to CI at this commit, failed first: the written netlist tied ``scan_out[1]`` to
``scan_out[15]`` to ``scan_out[0]``.

.. code-block:: text

   assign scan_out[1] = scan_out[0];
   check_scan: ERROR net scan_out[0] has no driver

Cause: synthesis tied the sixteen scan outputs, which the RTL drives low until the chains are stitched, on one
net behind one buffer. The stitching stage took the buffer on each port's net for that chain's end, so it rewired
the same buffer sixteen times and every port showed the last chain. A port that shares its net now gets a net
and a buffer of its own.

After the fix, on the same placement:

.. code-block:: text

   check_scan: lengths 2702 2702 2702 2703 2702 2702 2702 2703 2702 2702 2702 2703 2702 2702 2702 2706 (spread 0.148%)
   check_scan: 1 lockup latches
     chain 15: scan_lockup_15 (DLLx1_ASAP7_75t_R) from core_clk to regs_clk
   check_scan: PASS
   SCAN SHIFT PASS: 16 chains, 2834 shift cycles
   check_slvt: PASS SLVT share 6.61% against at most 32%

The chain check also took three toggle registers (pointers that feed only themselves) for synchronizers; such a
register is no longer taken for one. The shift simulation runs without delays, so it shows that every chain is
connected and in order, not that shift timing holds; the shift mode's timing is for the sign-off run.
