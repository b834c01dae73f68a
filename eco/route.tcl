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

# A pin that the router finds no access point for stops it, even on a net that the ECO
# did not touch. That pin's nets are unrouted and the route is run again.
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -droute_end_iter $route_end_iteration -verbose 1 \
      -output_drc ${stage}_drc.rpt -output_maze ${stage}_maze.log
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [concat [regexp -all -inline -line {No access point for (\S+)/([^/\s]+)} $log] \
    [regexp -all -inline -line {Pin (\S+)/([^/\s]+) does not have access point} $log]]
  if {$attempt == $eco_route_attempts || [llength $pins] == 0} {
    error "route: detailed route failed in attempt $attempt: $message"
  }
  set unrouted 0
  foreach {- inst_name pin_name} $pins {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "route: attempt $attempt stopped on [expr {[llength $pins] / 3}] pins without access, $unrouted nets unrouted"
}
puts "route: detailed route done in attempt $attempt"

# ASAP7's technology LEF has no antenna rules and the kit has no diode cell, so the
# check below reports nothing to repair.
check_antennas -report_file ${stage}_antenna.rpt
write_db $::env(ECO_OUTPUT)
