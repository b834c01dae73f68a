source [file dirname [file normalize [info script]]]/load_corners.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/clock_report.tcl

set ::clock_tree_built 1
set grt_sdc [flow_sdc $sdc 5_1_grt_func.sdc]
read_sdc [flow_sdc_ideal $grt_sdc]
set_dont_use $repair_dont_use
unset_dont_touch [get_cells -filter "ref_name =~ ICG*"]

set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $out/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $grt_sdc
estimate_parasitics -global_routing
clock_report $out/5_1_grt_before_repair.txt $corners

# repair on global-route parasitics, then route what moved
set_dont_touch [clock_nets]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
set_dont_touch [get_cells -filter "ref_name =~ ICG*"]
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent -verbose
unset_dont_touch [get_cells -filter "ref_name =~ ICG*"]
unset_dont_touch [clock_nets]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_grt_congestion_timing.rpt

check_placement -verbose
global_connect
write_db $out/5_1_grt.odb

# Only this session holds the global routes, so the report is made here. A failed report
# says so in its file and leaves the database in place.
estimate_parasitics -global_routing
if {[catch {clock_report $out/5_1_grt_report.txt $corners} message]} {
  set handle [open $out/5_1_grt_report.txt a]
  puts $handle "report failed: $message"
  close $handle
  puts "grt: report failed: $message"
}
