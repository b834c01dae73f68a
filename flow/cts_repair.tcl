source [file dirname [file normalize [info script]]]/load_corners.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/clock_report.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
set flow_sdc [flow_sdc $sdc 4_cts_func.sdc]
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer
set_dont_use $repair_dont_use

# port budgets follow the tree from here on
read_sdc [flow_sdc_ideal $flow_sdc]
estimate_parasitics -placement
read_sdc $flow_sdc
estimate_parasitics -placement
clock_report $out/4_cts_tree.txt $corners

# repair at both corners; scan_en, held constant through placement, gets its buffer tree here
unset_dont_use *_ASAP7_75t_SL
set_dont_use $repair_dont_use
set_dont_touch [clock_nets]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_dont_touch [get_cells -filter "ref_name =~ ICG*"]
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent -verbose
unset_dont_touch [get_cells -filter "ref_name =~ ICG*"]
unset_dont_touch [clock_nets]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $out/4_3_repair.odb

