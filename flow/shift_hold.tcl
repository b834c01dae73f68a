source [file dirname [file normalize [info script]]]/load_corners.tcl
source $flow_dir/settings/cts.tcl
set block [ord::get_db_block]

# Shift mode clocks both domains from one tester source, so the register port's synchronizers
# and the reset synchronizers get a hold check there that functional mode, where they cross
# between asynchronous clocks, never makes. Their repair is a session of its own on the shift SDC.
# With scan_en held at 1 the clock gates' test enable is constant, and OpenSTA then passes no clock
# edge through them, so every register behind a gate goes untimed. The copy leaves scan_en free.
set ::clock_tree_built 1
set shift_copy [flow_sdc $shift_sdc 4_4_shift.sdc]
read_sdc [flow_sdc_ideal $shift_copy]
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer
set_dont_use $repair_dont_use
estimate_parasitics -placement
read_sdc $shift_copy
estimate_parasitics -placement

puts [format "shift_hold: worst hold before repair %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
set_dont_touch [get_cells -filter "ref_name =~ ICG*"]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
unset_dont_touch [get_cells -filter "ref_name =~ ICG*"]
puts [format "shift_hold: worst hold after repair %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
detailed_placement
check_placement -verbose
global_connect
write_db $out/$::env(FLOW_OUTPUT)
