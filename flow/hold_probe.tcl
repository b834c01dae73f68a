# Hold buffers that the final timing may no longer need: for each hold buffer (hold<N>) of a
# routed database, the hold slack at its output, its own rise delay (input to output, early
# arrivals) and the setup slack at its output, on the extracted parasitics of one corner and
# the sign-off SDC of one mode (FLOW_MODE func or shift, each with its case analysis on
# scan_en). One mode and corner a session; scripts/hold_probe.py joins them. It reads and
# reports only, and removes nothing.
if {![info exists ::env(FLOW_CORNERS)] || [llength $::env(FLOW_CORNERS)] != 1} {
  error "hold_probe: FLOW_CORNERS must name exactly one corner"
}
set corner $::env(FLOW_CORNERS)
set mode $::env(FLOW_MODE)
set stem [file rootname $::env(FLOW_INPUT)]
set spef $::env(FLOW_OUT)/${stem}_$corner.spef
if {![file exists $spef]} {
  error "hold_probe: no parasitics for corner $corner, $spef is missing"
}

source [file dirname [file normalize [info script]]]/load_corners.tcl
source $flow_dir/settings/cts.tcl
set block [ord::get_db_block]

# parasitics ahead of the SDC, whose port budgets choose their reference register from them
switch $mode {
  func {set probe_sdc $sdc}
  shift {set probe_sdc $shift_sdc}
  default {error "hold_probe: FLOW_MODE is func or shift, not $mode"}
}
set ::clock_tree_built 1
read_spef $spef
read_sdc $probe_sdc
read_spef $spef

set handle [open $::env(FLOW_REPORT) w]
puts $handle "# hold_probe $::env(FLOW_INPUT) mode $mode corner $corner sdc $probe_sdc parasitics $spef"
puts $handle "# name master driver hold_slack_ps setup_slack_ps own_delay_ps, or UNTIMED name master driver"
set buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} continue
  set master [[$inst getMaster] getName]
  set input {}
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {lappend input $iterm}
    if {[$iterm isOutputSignal]} {lappend output $iterm}
  }
  if {[llength $input] != 1 || [llength $output] != 1} {
    error "hold_probe: $name ($master) is not a buffer with one input and one output"
  }
  set in_pin [get_pins $name/[[[lindex $input 0] getMTerm] getName]]
  set out_pin [get_pins $name/[[[lindex $output 0] getMTerm] getName]]
  # the cell that drives the buffer's input, or the port
  set driver -
  set in_net [[lindex $input 0] getNet]
  if {$in_net ne "NULL"} {
    set first [$in_net getFirstOutput]
    if {$first ne "NULL"} {
      set driver [[$first getInst] getName]
    } elseif {[llength [$in_net getBTerms]]} {
      set driver port:[[lindex [$in_net getBTerms] 0] getName]
    }
  }
  incr buffers
  set hold [get_property $out_pin slack_min]
  set setup [get_property $out_pin slack_max]
  set early_in [get_property $in_pin arrival_min_rise]
  set early_out [get_property $out_pin arrival_min_rise]
  # a buffer on a path that no hold check of this mode reaches
  if {![string is double -strict $hold] || ![string is double -strict $early_in]
      || ![string is double -strict $early_out]
      || abs($hold) > 1e20 || abs($early_in) > 1e20 || abs($early_out) > 1e20} {
    puts $handle "UNTIMED $name $master $driver"
    continue
  }
  puts $handle [format "%s %s %s %.2f %.2f %.2f" $name $master $driver $hold $setup [expr {$early_out - $early_in}]]
}
close $handle
if {!$buffers} {
  error "hold_probe: no instance named hold<N> in $::env(FLOW_INPUT)"
}
puts "hold_probe: $buffers hold buffers in $mode at $corner written to $::env(FLOW_REPORT)"
