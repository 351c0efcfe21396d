scan-2: the handshake registers off the chains
==============================================

Synthesized netlist of the registered ports (the netlist of route-8), flow of commit b9b4395, four threads,
stages floorplan, pdn, scan_swap, place, cts and scan_stitch. Global and detailed routing, the ECO and the finish
stage were not run. The scan check and the shift simulation (checks and testbench of commit d2f3876) ran on the
stitched netlist and its database, as continuous integration does.

Cause and fix
-------------

The registered ports load a term gated by ``~test_mode`` into their valid and ready registers, and the swap made
those registers scan flops like every other, so in shift they took SI and the outputs carried chain data (review
row V1). The swap now traces each output whose name ends in ``valid`` or ``ready`` back through at most a buffer
or inverter to its register, leaves that register a plain flop and writes the list. Stitching traces them again
through the port buffers and stops if one is a scan flop.

.. code-block:: text

   scan_swap: 45317 flops swapped, 12 handshake registers kept, 1417 tie cells on SI, 2412 clock gates on scan_en, 12 old ties removed
   scan_stitch: 12 registers behind valid and ready outputs left off the chains
   scan_stitch: 16 chains of 2832 to 2836 flops (0.14%), 16 lockup latches, 45318 cells removed, 135022 um of hops

.. list-table:: ``reports/scan_nonscan.rpt``
   :header-rows: 1

   * - Output
     - Register
     - Clock
   * - ``dev_awready``
     - ``u_ingress.aw_ready_reg``
     - ``core_clk``
   * - ``dev_wready``
     - ``u_ingress.w_ready_reg``
     - ``core_clk``
   * - ``dev_bvalid``
     - ``u_ingress.u_b_slice.out_valid``
     - ``core_clk``
   * - ``mem_awvalid``
     - ``u_fabric.u_aw_slice.out_valid``
     - ``core_clk``
   * - ``mem_wvalid``
     - ``u_fabric.u_w_slice.out_valid``
     - ``core_clk``
   * - ``mem_bready``
     - ``u_fabric.mem_bready``
     - ``core_clk``
   * - ``mir_valid``
     - ``u_hdr_build.u_out_slice.out_valid``
     - ``core_clk``
   * - ``csr_awready``, ``csr_wready``, ``csr_bvalid``, ``csr_arready``, ``csr_rvalid``
     - ``u_csr.`` with the output's name
     - ``regs_clk``

Each register drives its output from QN through one inverter in the synthesized netlist.

Checks
------

``make check-scan`` passed on the stitched netlist and lists the twelve as non-scan. On the final netlist of
route-8 it fails with twelve lines of the form below, and its kept failing case ``scan_handshake_on_chain``, which
puts the ``mem_awvalid`` register back at the head of chain 0 with the chain files and STIL changed to match,
fails on that one line alone.

.. code-block:: text

   check_scan: FAIL u_fabric.u_aw_slice.out_valid$_DFF_P_ drives mem_awvalid and is on chain 0

The shift simulation now strobes the twelve outputs in every shift cycle after the first and in the launch
cycle of capture. Its first run on this build failed on all twelve, unknown from the first cycle: the testbench
held ``tap_trst_n`` low from time 0, which gave the TAP's reset no edge in the simulator, so the TAP and
``test_mode`` stayed unknown through ``test_setup``. This had held in every earlier shift simulation, whose chain
comparison does not depend on ``test_mode``. The testbench now lowers ``tap_trst_n`` one ``tck`` period in.

.. list-table:: Shift simulation, seed 1, 2,964 shift cycles, without delays
   :header-rows: 1

   * - Netlist
     - Chains
     - Outputs at 1 in shift (of 2,963 cycles)
     - Outputs at 1 in the launch cycle
   * - stitched netlist of this run
     - 16 pass
     - none
     - none
   * - failing case ``scan_handshake_on_chain``
     - 16 pass
     - ``mem_awvalid`` in 1,497
     - none (the last shifted bit was 0)
   * - final netlist of route-8
     - 16 pass
     - all twelve, in 86 (``dev_awready``) to 1,159 (``mir_valid``), and unknown until the pattern reached them
     - seven

Against route-8
---------------

A control run of the unchanged flow (commit c8df0f2) at four threads reproduced route-8's placement and tree
stage reports exactly, so the differences below come from the twelve plain flops, which moved global placement.

.. list-table:: Slack in ps at SS, hold over SS and FF, flow estimates
   :header-rows: 1

   * - Figure
     - route-8 (f17)
     - scan-2
   * - scan flops
     - 45,329
     - 45,317
   * - chain lengths
     - 2,832 to 2,836 (0.141%)
     - 2,832 to 2,836 (0.141%)
   * - lockup latches, chain hops
     - 16, 140,861 um
     - 16, 135,022 um
   * - placement setup
     - -3.8
     - -39.5 (TNS -433)
   * - clock tree before repair, setup / hold
     - -202.3 on 226 ends / -61.3
     - -234.0 on 368 ends / -66.7
   * - clock tree after repair, setup / hold
     - +0.4 / +7.6
     - +4.2 / +5.0
   * - hold buffers at the tree stage
     - 10,997
     - 9,897
   * - ``core_clk`` registers, worst off the mean at SS
     - 26.6
     - 29.9

Not run: routing, the ECO and finish, so no routed timing, router markers or final netlist exist for this flow.
Neither the equivalence check, the views nor sign-off ran on it, and no ATPG has read the chains.
