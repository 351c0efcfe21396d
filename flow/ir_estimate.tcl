source flow/settings.tcl
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/placed.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# the platform gives M8 and M9 no resistance, which stops the analysis
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# estimated activity until the workload run gives it, and the macro powers of the limits
set_power_activity -global -activity $logic_activity
set_power_activity -input -activity $logic_activity
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] / 1000.0}]
  }
}
report_power > $build_dir/reports/ir_power.rpt

# each rail fed only over its bump pads
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.vsrc -voltage_file $build_dir/reports/ir_$net.csv
}
