# every stage runs from the repository's root and sources this file first

# platform
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
} else {
  set flow_home /opt/orfs/flow
}
set platform_dir $flow_home/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]

# slow corner, standard cells first since the first library sets the units
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend slow_libs $lib_dir/$master.lib
}

# typical corner, for power and the static drop
set typical_voltage 0.7
set typical_libs {}
foreach vt {RVT LVT SLVT} {
  lappend typical_libs \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach master $macro_masters {
  lappend typical_libs $lib_dir/$master.lib
}

# inputs and outputs
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
} else {
  set build_dir build/flow
}
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist $::env(FLOW_NETLIST)
} else {
  set netlist build/synth/fanon_wme.v
}
set func_sdc constraints/fanon_wme_func.sdc
set top fanon_wme

# all stages
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
} else {
  set threads 8
}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_low_master TIELOx1_ASAP7_75t_R
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
# share of each horizontal routing layer that global routing leaves free
set horizontal_layer_adjustment 0.15
set eco_layer_adjustment 0.06

# patch
# setup margin for the repair of the new cells on the routed wires
set patch_setup_margin 15

# floorplan
set target_utilization 0.57
set aspect_ratio 3.5
# the outline is frozen with the RTL: 523 rows, a 509.382 x 145.530 um die
set frozen_core_rows 523
set row_height 0.27
set site_width 0.054
# the die edge keeps the core on the M1 and M2 track pattern
set core_margin_x 2.160
set core_margin_y 2.160
set macro_halo 2.0
# distance from a macro's pin edge out to the nearest track of the layer above its pins
set macro_via_clearance 0.020
# distance from a macro's pin edge to the nearest M5 strap
set macro_strap_clearance 0.15
set tap_distance 25
set bank_channel 20.0
# the two bank macros' obstructions are wide shapes and want 0.072 um between them and from the wires on the upper
# macro's lowest pins, 0.048 um above its edge, so the two stand two M4 pitches apart
set bank_stack_gap 0.096
set pair_gap [expr {2 * $macro_halo}]
set descriptor_channel 8.0
set intercept_channel 10.0
set psn_channel 8.0
set regfile_channel 6.0
set mouth_depth 4.0
# units whose cells belong to the west and east zones, by instance prefix
set west_units {u_fabric u_id_order u_ingress u_intercept u_dup u_hdr_build u_desc_table u_seq_table u_table_window u_cmpl_table u_retire}
set east_units {u_csr u_tap u_mbist u_clk_div u_core_rst_sync u_regs_rst_sync}
set east_strip_min 4.0
# the staging ring's own registers (write side, strobe store, full flags, output queue) serve every bank, and
# sit in the west zone between the duplicator and the header builder; only the per-pair BIST registers stay out
set staging_hub_pattern {^u_staging[./](?!bist_|clockgate|g_bank)[a-z]}
# The register that gathers the segments' hazard hits joins the west zone's group, since the intercept reads it
# through eight gates in the same cycle while the segments' hits are registered and reach it with the whole cycle.
# Left to its neighbours it went 315 um east of the intercept and missed by 140 ps at the tree (run route-11).
# Placement then moves it beside its readers (flow/place.tcl).
set tracker_west_pattern {^u_tracker[./]hz_hit}
# staging bank logic goes to its pair's channel and the band strips beside it, tracker segments to slices of the
# outer bands and the east zone; cells named by neither join the region of most of their neighbours
set bank_pattern {^u_staging[./]g_bank\\?\[([0-9]+)\\?\]}
set segment_pattern {^u_tracker[./]g_segment\\?\[([0-9]+)\\?\]}
set staging_prefix u_staging
set tracker_prefix u_tracker
set neighbour_fanout_max 24
# the acknowledgment input register stays out of the segments, in a free box at the middle of the south edge
set free_patterns {{^u_tracker[./]rack_}}
set free_box_width 24.0
set pin_pitch_tracks 2

# power grid
set bump_pitch 50.0
set bump_pad 20.0
# rail of the south-west bump of the checkerboard: VDD there read 0.5% less at the register files on the placement of
# route-3, and 0.05% more on a fresh one
set first_bump_rail VDD
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 1.0
set edge_inset 0.3
# the deck's widest M8 and M9 wire
set top_strap_width 2.0
set top_strap_spacing 3.0
# VDD and VSS straps about 1 um apart, the deck's spacing for wires 2 um wide; the M9 pitch divides the bump pitch
set m8_pitch 6.0
set m9_pitch 6.25
# the completion register files' own straps, each rail every 2.7 um on M5, M6 and M7
set regfile_master fakeregfile_128x64
set regfile_pitch 2.7
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.114
set cut_pitch_m8_m9 0.114
# resistances the platform leaves out of M8 and M9, from the extraction rules
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_enable_port scan_en
set scan_exclude {^u_tap[./]}
set scan_tie_group 32
set scan_chains 16

# placement
set place_seed 1
# the regions fill their rows to about 68%, and the placer needs a target density above that
set place_density 0.72
set place_overflow 0.10

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_vt SL
set clock_gate_size ICGx2
# a gate whose registers spread wider than this, as half the perimeter of their box in um, gets a copy per group
set clock_gate_span 30.0
# The divider's gate stays whole: with copies of it the equivalence check of the final netlist paired no register
# behind them and ended without an answer (trial c2 of run clock-4).
set clock_gate_keep {u_clk_div.u_gate.u_icg}
# Sign-off limits clock-pin slew to 60 ps at TT; the flow reads its slow corner, where wire-bound slews read about 3%
# more (65.5 ps in the flow for 63.6 ps at sign-off, run signoff-5). The ECO moves a register over the aim to an
# equivalent clock net with a pin within the reach.
set clock_pin_slew_aim 55.0
# Hold repair may use the kit's delay cells, which the platform's bar on fractional drives (*xp*) leaves out. One
# delay cell stands for two to four BUFx2: with them, the hold cells of a trial layout fell from 9,238 to 5,626
# (trials c5 and c6 of run clock-4).
set hold_delay_cells {HB*xp67_ASAP7_75t_R}
set clock_sink_reach 5.0
# port registers by edge and clock, each held near its own mean and the clock's
set clock_port_groups {
  north core_clk {dev_*}
  west core_clk {mem_*}
  south core_clk {mir_* rack_*}
  east core_clk {regs_phase scan_*}
  csr regs_clk {csr_*}
  tap tck {tap_*}
}

# static drop at placement. Each macro draws the limits' figure on top of its Liberty power. Sheet resistance in ohms
# a square is the platform's resistance per micron times the layer's least width, and a cut's is the platform's
# figure; the platform gives M8 and M9 none, so they take M7's.
set macro_power_mw {fakeram7_64x256 5.0 fakeram_256x128 5.0 fakeram7_256x32 2.0 fakeregfile_128x64 2.0}
set logic_activity 0.15
set grid_resistance {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}

# Steps of the tool set's own stand in tools/hooks, named by FLOW_HOOKS, and a stage without them runs its plain
# OpenROAD steps. A hook that is asked for and missing stops the stage.
proc flow_has_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    puts "flow: no hooks, $name runs its own steps"
    return 0
  }
  if {![file exists [file join $::env(FLOW_HOOKS) $name.tcl]]} {
    error "flow: hook $name is missing from $::env(FLOW_HOOKS)"
  }
  return 1
}

proc flow_hook {name} {
  if {[flow_has_hook $name]} {
    uplevel #0 [list source [file join $::env(FLOW_HOOKS) $name.tcl]]
  }
}
