# scan_en is 0 in func, capture and tap. In capture it stays at 0 through launch and capture, since the capture
# procedure lowers it a whole shift cycle before the launch edge and raises it a whole shift cycle after the capture
# edge. In shift it is a timed input with the scan ports' budget, so every SE pin and clock-gate test enable is timed.
if {$mode ne "shift"} {
  set scan_enable 0
  set_case_analysis $scan_enable [get_ports scan_en]
}

# test_mode is 0 in func and 1 in the three test modes. The cell may store it inverted behind QN.
# tie cells that repair splits off take the name of their load, so the register is picked by its cell
set test_mode_pin [get_pins -of_objects [get_cells -filter "ref_name !~ TIE*" {u_tap.test_mode$*}] \
  -filter "direction == output"]
set test_mode_level [expr {$mode eq "func" ? 0 : 1}]
if {[string match */QN [get_full_name $test_mode_pin]]} {
  set test_mode_level [expr {!$test_mode_level}]
}

# test_mode comes from a TAP register, so no port can hold it. The tester writes it through the TAP before a mode
# starts and keeps it for the whole mode, so the register's output is held at that value.
set_case_analysis $test_mode_level $test_mode_pin
