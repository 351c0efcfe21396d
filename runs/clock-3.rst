clock-3: a register over the clock slew aim moves to an equivalent clock net
==========================================================================

Run on commit 44a1666. The ECO and finish stages ran at eight threads on the routed database of the layout of
record (``route.odb`` of the clean-clone build of commit f57fe72, run signoff-5, the same as route-9's h10). The
stages before the ECO were not run again. Sign-off was not run on this build; the whole run on commit 44a1666 is
run signoff-7.

Cause
-----

Sign-off failed one clock pin at TT: ``u_hdr_build.u_out_slice.out_data[651]$_DFFE_PP_/CLK``, 63.6 ps against
60 ps (run signoff-5). The flow's final report read 65.5 ps at SS for it, and 54.2 ps for the next pin.

The databases of that build give the cause:

- The register stood at (71.8, 4.9) um in ``placed.odb``, among the other 14 registers of its clock gate, and at
  (96.4, 3.2) um in ``cts.odb``. The tree stage's setup repair places cells again after the tree is built
  (``DPL-9528`` in its log), and moved it 25 um towards its port buffer. In that stage 1,025 registers and clock
  gates moved by more than 10 um.
- Its net, from a BUFx16f at (68.7, 7.6) um, stayed as the tree had built it. The global route guided the wire to
  the far register along M4 in the die margin below the core, on the south edge.
- That margin was full. Between x = 74 and 99 um, every M4 and M6 track below the core carried a wire (373 pieces),
  most of them gated clock nets of the other port registers of the same slice. The detailed router took the wire
  up M7 to y = 44 um and back down, 123 um in all, and the pin's slew rose with it.

Two nets of sibling clock gates reached within 2 um of the register. These gates have the same kind as its own
gate, and their clock, enable and scan enable come from the same nets through buffers.

Change
------

A step of the ECO (``flow/clock_sinks.tcl``, called from ``flow/eco_steps.tcl`` before the limits repair) reads
each register's clock-pin slew on the extracted wires. A pin over 55 ps (``clock_pin_slew_aim``) moves to an
equivalent clock net, if one has a pin within 5 um (``clock_sink_reach``). The register then takes the pin of the
nearest such net. Two clock nets are equivalent when only buffers lie between each of them and the same source:
the same port, or clock gates of one kind whose clock, enable and scan enable come from the same nets through
buffers. The register's clock and enable do not change. Both nets count as touched, so both are routed again with
the rest of the ECO.

The aim of 55 ps at SS allows for the 3% by which sign-off's TT reading fell below the flow's SS reading on this
wire-bound pin, and leaves about 3 ps more.

Result
------

``reports/eco_clock_sinks.rpt``::

   clock pins over 55.0 ps of slew: 1
   u_hdr_build.u_out_slice.out_data[651]$_DFFE_PP_/CLK  65.7 ps on clknet_0_u_hdr_build__02738_,
       moved to clknet_0_u_hdr_build__02735_ with a pin 1.1 um away

.. list-table:: Final stage reports, slow corner for setup and slew, fast corner for hold
   :header-rows: 1

   * - figure
     - route-9 (signoff-5 build)
     - clock-3
   * - setup WNS / TNS
     - 0 / 0
     - 0 / 0
   * - hold WNS
     - +5.2 ps
     - +5.2 ps
   * - hold buffers
     - 15,414
     - 15,414
   * - slew pins over the limit
     - 0
     - 0
   * - clock-pin slew, worst register
     - 65.5 ps (``out_data[651]``)
     - 54.6 ps (``scan_lockup_4``)
   * - south port registers, most off the clock mean, SS / FF
     - 27.9 / 21.7 ps
     - 23.1 / 19.5 ps
   * - nets routed again by the ECO
     - 1,322
     - 1,324
   * - router markers after the ECO
     - 0
     - 0

The ECO took 10 min 15 s and finish 31 s.

Not done
--------

- The tree stage still lets its setup repair move registers after the tree is built. The new step repairs only
  the pins that end over the slew aim. It does not repair the added wire and latency of the other moved
  registers.
- The macro clock pins are left out of the step, as of the flow's clock report. The four register files'
  ``rclk`` pins read 61.5 to 64.6 ps at SS in the flow. Sign-off did not fail them in run signoff-5.

Equivalence
-----------

``make equiv-final`` on this build's final netlist, against the RTL with the synthesis run's job and hints:
EQUIVALENT in 29 s (scan_en held at 0, registers not paired one to one).
