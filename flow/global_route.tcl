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

# The stage runs in two sessions: the first routes and balances the gated branches and writes
# 5_1_grt_balanced.odb, the second routes that database again and repairs it. A balancing pass whose
# only changes were climbs (gates reconnected by odb) left its session unable to repair: repair_design
# stopped on EST-0104 (inconsistent parasitics state) with the climbs made outside an incremental
# global route and inside one, and after an estimate, a further incremental route or a full global
# route that followed; the session that reads the balanced database starts from a consistent state.
set grt_part $::env(FLOW_GRT_PART)
if {$grt_part ni {balance repair}} {
  error "global_route: FLOW_GRT_PART must be balance or repair, not $grt_part"
}
pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $out/5_1_grt_congestion_$grt_part.rpt -verbose
estimate_parasitics -global_routing
read_sdc $grt_sdc
estimate_parasitics -global_routing
if {$grt_part eq "balance"} {
  clock_report $out/5_1_grt_before_repair.txt $corners

  # Gated branches balanced again on the global route's parasitics, before any repair. The tree
  # stage balanced them on the placement estimate, and the nets that reach the clock gates route
  # longer than that estimate (on run 016's tree the global route's parasitics put the window table's
  # gates up to about 100 ps late, clk_core skew 151.6 ps at SS, and the repair below then added about
  # 1,780 hold buffers for it). The passes are those of the routed repair (flow/clock_gates.tcl): a
  # late gate climbs up to grt_balance_levels levels to a net with a pin within grt_balance_reach um
  # of it, an early one gets delay buffers; after each pass the changed nets are routed again
  # incrementally and every net estimated from the global routes. A side session on run 016's tree
  # stage read 75.7 ps after three passes, and 2,364 hold buffers in all after this stage's repair.
  # Each pass makes its changes inside an incremental global route, as the routed repair does, so that
  # the router sees the gates that climb.
  set grt_balance_passes 3
  set grt_balance_levels 8
  set grt_balance_reach 40
  source $flow_dir/clock_gates.tcl
  source $flow_dir/clock_remove.tcl
  # the detailed placer's grid, on which insert_buffer legalizes, is set up by a first legalization
  # (without it insert_buffer stopped on SIGFPE in that side session)
  detailed_placement
  for {set pass 1} {$pass <= $grt_balance_passes} {incr pass} {
    global_route -start_incremental
    set balance_log [open $out/5_1_grt_balance_$pass.txt w]
    set changed [balance_clock_gates clk_core 0 $balance_tolerance $balance_delay_cell $balance_delay_step \
      $balance_log $grt_balance_levels $grt_balance_reach]
    puts $balance_log "[remove_unloaded_clock_buffers] clock buffers left without a load removed"
    close $balance_log
    puts "grt: balance pass $pass changed $changed branches"
    if {$changed == 0} {
      global_route -end_incremental -congestion_report_file $out/5_1_grt_congestion_balance.rpt
      break
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/5_1_grt_congestion_balance.rpt
    estimate_parasitics -global_routing
  }
  clock_report $out/5_1_grt_balanced.txt $corners
  write_db $out/5_1_grt_balanced.odb
  exit
}

# repair on global-route parasitics, then route what moved; the first legalization sets up the
# detailed placer's grid for the buffers that the repair inserts
detailed_placement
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
