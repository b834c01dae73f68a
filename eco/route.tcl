source [file dirname [file normalize [info script]]]/load.tcl
source $eco_dir/settings.tcl
set block [ord::get_db_block]
set stage [file rootname $::env(ECO_OUTPUT)]

# Decap goes back where the frozen database held it and the ECO left the place free, and the
# other gaps take plain filler. Decap in a gap that held filler would land under wires that were
# routed around the old fill, which gave 44,768 router violations on a trial.
source $flow_dir/decap.tcl
set decaps {}
set handle [open $::env(ECO_DECAPS)]
while {[gets $handle line] >= 0} {
  lappend decaps $line
}
close $handle
lassign [restore_decaps $block $decaps] restored taken
puts "route: [llength $decaps] decap cells of the frozen database, $restored put back, $taken places taken by the ECO"
filler_placement $filler_cells
check_placement -verbose
global_connect

# Every signal net is routed again inside the guides of the ECO's incremental global route, since
# routing only the changed nets stopped on pins without access points (flow/reroute.tcl).
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
source $flow_dir/reroute.tcl
reroute_block $block ${stage}_drc.rpt ${stage}_maze.log $route_end_iteration $eco_route_attempts

# ASAP7's technology LEF has no antenna rules and the kit has no diode cell, so the
# check below reports nothing to repair.
check_antennas -report_file ${stage}_antenna.rpt
write_db $::env(ECO_OUTPUT)
