source [file dirname [file normalize [info script]]]/load_corners.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/vt_trim.tcl
set block [ord::get_db_block]
set stage [file rootname $::env(FLOW_OUTPUT)]

# The last setup repair of the frozen database, by threshold flavour alone (flow/vt_trim.tcl), at
# SS in a session of its own with the committed functional SDC, as sign-off times it. The routed
# repair seeks 55 ps, but routing the whole block again after it leaves less (run 018: +40.1 ps
# at SS), and the kit update costs about 40 to 45 ps (run 017: 44.5, run 018: 40.5, from the
# frozen database to the ECO's start), which the frozen design must hold as margin. The trim seeks
# the margin below on the routed extraction; the swaps keep every wire, so the figure stands.
# Three sessions: FLOW_TRIM_STEP=guard at FF names the cells with less than trim_hold_guard ps of
# hold on a path through them, FLOW_TRIM_STEP=trim at SS chooses the swaps, leaving those cells
# alone, and FLOW_TRIM_STEP=apply makes them on the routed database (flow/vt_trim.tcl says why).
set trim_setup_margin 50
set trim_rounds 3
set trim_hold_guard 15
set step $::env(FLOW_TRIM_STEP)
switch $step {
  guard {set step_corner FF}
  trim {set step_corner SS}
  apply {set step_corner SS}
  default {error "trim: unknown step $step"}
}
# the third session makes the swaps that the second chose, on the routed database as loaded
if {$step eq "apply"} {
  set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
  global_route -start_incremental
  vt_trim_apply $block $out/${stage}_swaps.txt
  write_db $out/$::env(FLOW_OUTPUT)
  exit
}
if {$corners ne $step_corner} {
  error "trim: the $step step runs at $step_corner alone, loaded are $corners"
}

set ::clock_tree_built 1
proc read_extraction {} {
  global corners out
  est::set_parasitics_src placement
  foreach corner $corners {
    read_spef -corner $corner $out/$::env(FLOW_SPEF)
  }
}
# the extraction ahead of the SDC, whose port budgets choose their reference register from it
read_extraction
read_sdc $sdc
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer
# every net estimated once (a single net's estimate is empty until then), the extraction over it
estimate_parasitics -placement
read_extraction
if {$step eq "guard"} {
  vt_trim_hold_guard $block $trim_hold_guard $out/${stage}_guard.txt
  exit
}
set_dont_use $repair_dont_use
set_dont_touch [clock_nets]
set_dont_touch [get_cells -filter "ref_name =~ ICG*"]
set guarded {}
foreach name [vt_trim_read_guard $out/${stage}_guard.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "trim: guarded cell $name is not in the database"
  }
  $inst setDoNotTouch 1
  lappend guarded $inst
}

# Each swap tells the global router of the changed cell, which stops on signal 11 (in
# GlobalRouter::addDirtyNet) unless the router holds the block's nets. Its incremental mode is
# opened for that and never closed, since closing it takes the wires off the swapped cells' nets.
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set handle [open $out/${stage}.txt w]
puts $handle "[llength $guarded] cells left alone for hold at FF (less than $trim_hold_guard ps on a path through them)"
set swapped [vt_trim $block $trim_setup_margin $trim_rounds read_extraction $handle]
close $handle
foreach inst $guarded {
  $inst setDoNotTouch 0
}
unset_dont_touch [get_cells -filter "ref_name =~ ICG*"]
unset_dont_touch [clock_nets]
puts "trim: [llength $swapped] cells swapped, setup worst [format %.1f [vt_trim_worst max]] ps, hold worst [format %.1f [vt_trim_worst min]] ps at SS"
vt_trim_write $swapped $out/${stage}_swaps.txt
