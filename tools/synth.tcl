# run from the project's root as: gatesyn tools/synth.tcl OUTPUT THREADS
lassign $argv output threads
if {$output eq ""} {
  set output build/synth
}
if {$threads eq ""} {
  set threads 4
}
set_thread_count $threads
file mkdir $output/reports

# slow corner, standard cells first since the first library sets the units
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64} {
  lappend libraries $lib_dir/$macro.lib
}
read_liberty {*}$libraries

# platform list, and flip-flops that have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
unset_dont_use {ICGx1_ASAP7_75t_R}

# registers pair by name with the RTL's, holding the RTL's value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Wide registers that load under an enable get clock gates, but for those of the fabric AW slice and the mirror
# stream slice, whose enables the ready inputs pick. A gate is clocked about 100 ps ahead of the registers that the
# port budget counts from, and its latch needs 43 ps of setup, so the ready paths to these gates missed setup by
# 34 and 7.6 ps at sign-off (run route-10). Their registers keep the hold multiplexer behind the ready.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16 -except {u_fabric/u_aw_slice.* u_hdr_build/u_out_slice.*}

# the run reads a copy of the RTL, so that netlist and equivalence reference come from the same text
file delete -force $output/rtl
file mkdir $output/rtl
foreach file [glob rtl/*.sv] {
  file copy $file $output/rtl
}
set rtl_files [list $output/rtl/wme_pkg.sv]
foreach file [lsort [glob $output/rtl/*.sv]] {
  if {$file ne "$output/rtl/wme_pkg.sv"} {
    lappend rtl_files $file
  }
}
read_rtl -top fanon_wme {*}$rtl_files

# units stay as modules so that cells are counted by unit, and are built in place with the whole design's times
set units {
  wme_dev_ingress wme_intercept wme_desc_table wme_seq_table wme_dup wme_fabric_master
  wme_id_order wme_tracker wme_retire wme_cmpl_table wme_staging wme_hdr_build wme_csr wme_mbist
}
set_keep_hierarchy -in_place {*}$units

# no buffers between unit ports that carry one net (the W beat to fabric and staging), as the netlist is flat
set_port_buffer -none

read_sdc -read_dir /opt/signoff constraints/fanon_wme_func.sdc

# port budgets count from the registers' mean clock arrival, as sign-off reads them, so the estimate of the clock
# tree must not move the port delays
set_layout_estimate -figures {latency 0}

synthesize -effort high -stages $output/equiv/inputs/hints
write_hints $output/equiv/inputs/hints

write_netlist -flat -paths $output/fanon_wme.v
report_results > $output/reports/results.rpt
report_cell_usage > $output/reports/cells_by_unit.rpt
report_cell_usage -flat > $output/reports/cells.rpt
report_checks -path_count 20 > $output/reports/timing.rpt
report_estimate -path_count 4 > $output/reports/estimate.rpt
report_check_types > $output/reports/electrical.rpt

# reference and job for the equivalence check, with the libraries of this run
write_reference $output/equiv/inputs/reference.v
set job [open $output/equiv/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $job "  - \['inputs/fanon_wme.v', 'inputs/reference.v.boxes'\]"
puts $job "verilog_design1_top: 'fanon_wme'"
puts $job "verilog_design2_top: 'fanon_wme'"
puts $job "liberty_files: \[[join [lmap file $libraries { format '%s' $file }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'tck'\]"
puts $job "control_rule: off"
puts $job "hints: \['inputs/hints'\]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
close $job
