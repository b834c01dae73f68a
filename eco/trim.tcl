source [file dirname [file normalize [info script]]]/load.tcl
source $eco_dir/settings.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/vt_trim.tcl
set block [ord::get_db_block]
set stage [file rootname $::env(ECO_OUTPUT)]

# The ECO's last setup repair, on its routed database, by threshold flavour alone
# (flow/vt_trim.tcl), at SS in a session of its own with the committed functional SDC and the
# kit update's extraction rules, as sign-off times it. The ECO's repair judges changed nets on
# estimates and the whole block is then routed again, which moved the worst path by 15 ps on run
# 018 (+10.2 ps estimated, -5.2 ps routed). The swaps keep every wire, so the figure stands.
# Three sessions, as in the frozen flow's trim: ECO_TRIM_STEP=guard at FF names the cells with less
# than eco_trim_hold_guard ps of hold on a path through them (run 018's ECO trim without it took hold
# at FF from +3.2 to -3.8 ps), ECO_TRIM_STEP=trim at SS chooses the swaps, leaving those cells alone,
# and ECO_TRIM_STEP=apply makes them on the routed database (flow/vt_trim.tcl says why).
set eco_trim_setup_margin 5
set eco_trim_rounds 3
set eco_trim_hold_guard 15
set step $::env(ECO_TRIM_STEP)
switch $step {
  guard {set step_corner FF}
  trim {set step_corner SS}
  apply {set step_corner SS}
  default {error "eco trim: unknown step $step"}
}
# the third session makes the swaps that the second chose, on the routed database as loaded
if {$step eq "apply"} {
  set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
  global_route -start_incremental
  vt_trim_apply $block ${stage}_swaps.txt
  write_db $::env(ECO_OUTPUT)
  exit
}
if {$corners ne $step_corner} {
  error "eco trim: the $step step runs at $step_corner alone, loaded are $corners"
}
# Extraction changes the wires that it reads (it drops the router's patches), so it ran in a session
# of its own (eco/extract.tcl) that wrote only the SPEF of each corner: extracted here, the database
# written after it held 24 open nets and thousands of spacing markers in sign-off (run 018's ECO).
set ::clock_tree_built 1
proc read_extraction {} {
  est::set_parasitics_src placement
  read_corners $::env(ECO_SPEF)
}
read_extraction
read_sdc $sdc
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer
estimate_parasitics -placement
read_extraction
if {$step eq "guard"} {
  vt_trim_hold_guard $block $eco_trim_hold_guard ${stage}_guard.txt
  exit
}
set_dont_use [get_lib_cells -quiet $eco_dont_use]
set_dont_touch [clock_nets]
set_dont_touch [get_cells -filter "ref_name =~ ICG*"]
set guarded {}
foreach name [vt_trim_read_guard ${stage}_guard.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco trim: guarded cell $name is not in the database"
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

set handle [open ${stage}.txt w]
puts $handle "[llength $guarded] cells left alone for hold at FF (less than $eco_trim_hold_guard ps on a path through them)"
set swapped [vt_trim $block $eco_trim_setup_margin $eco_trim_rounds read_extraction $handle]
close $handle
foreach inst $guarded {
  $inst setDoNotTouch 0
}
unset_dont_touch [get_cells -filter "ref_name =~ ICG*"]
unset_dont_touch [clock_nets]
write_names ${stage}_cells.txt [lmap swap $swapped {lindex $swap 0}]
puts "eco trim: [llength $swapped] cells swapped, setup worst [format %.1f [vt_trim_worst max]] ps, hold worst [format %.1f [vt_trim_worst min]] ps at SS"
vt_trim_write $swapped ${stage}_swaps.txt
