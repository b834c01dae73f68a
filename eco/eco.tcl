source [file dirname [file normalize [info script]]]/load.tcl
source $eco_dir/settings.tcl
set block [ord::get_db_block]
set mode $::env(ECO_MODE)
set stage [file rootname $::env(ECO_OUTPUT)]

# One pass a mode, with SS and FF loaded. The port budgets then count from the register nearest
# the mean at both corners, where sign-off takes one corner a session. Both passes read a copy of the
# mode's SDC with scan_en free: scan paths then get their hold repair, and in shift mode the clock
# gates, whose test enable is scan_en, pass the clock.
set ::clock_tree_built 1
# nets that an earlier pass changed no longer match the extraction and are estimated below
suppress_message STA 1650
suppress_message STA 1651
# the extraction ahead of the SDC, whose port budgets choose their reference register from it
read_corners $::env(ECO_SPEF)
switch $mode {
  func {read_sdc [eco_sdc $sdc [file tail $stage]_func.sdc]}
  shift {read_sdc [eco_sdc $shift_sdc [file tail $stage]_shift.sdc]}
  default {error "eco: unknown mode $mode"}
}
read_corners $::env(ECO_SPEF)
set_dont_use [get_lib_cells -quiet $eco_dont_use]

# cells and nets that earlier steps changed
set changed_cells [read_names $::env(ECO_CHANGED_CELLS)]
set moving {}
foreach name $changed_cells {
  dict set moving $name 1
}
set changed_nets [read_names $::env(ECO_CHANGED_NETS)]
set before [net_pins $block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# decap comes out with the filler here and goes back before the route where its place is free
source $flow_dir/decap.tcl
set decaps [decap_places $block $decap_cells]
if {$mode eq "func"} {
  set handle [open ${stage}_decaps.txt w]
  foreach place $decaps {
    puts $handle $place
  }
  close $handle
} elseif {[llength $decaps]} {
  error "eco: [llength $decaps] decap cells left after the functional pass"
}
remove_fillers
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Nets keep their extracted parasitics while their pins are those that the extraction saw, even
# where a cell on them was resized or moved by legalization, and take an estimate from
# placement, on the flow's wire layers with the raised capacitance, where their pins changed.
# A repair drops the parasitics of every net that it touches, and judges its own moves on what
# is left, so after each repair the extraction is read again. Run 013's ECO estimated every net
# on a resized cell as well: the estimate reads long wires short, and it read +12.2 ps at
# global route and -49.3 ps on the extraction after routing. The global router takes routed
# nets from their wires, from which no estimate can be built (RSZ-0074), so it gives no
# estimates here. An earlier stage of this ECO passes on the nets whose pins it changed.
set estimated_nets {}
if {[info exists ::env(ECO_ESTIMATED_NETS)]} {
  if {![file isfile $::env(ECO_ESTIMATED_NETS)]} {
    error "eco: $::env(ECO_ESTIMATED_NETS) is missing"
  }
  set estimated_nets [read_names $::env(ECO_ESTIMATED_NETS)]
}
set start_pins [net_pin_names $block]
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer
# A single net's estimate comes out without wire until the whole design has been estimated once
# (in a session on run 013's ECO database a 106 um net read 0.00 fF of wire, and 22.7 fF after
# one estimate of every net), so every net is estimated once here and the extraction read over it.
estimate_parasitics -placement
proc restore_parasitics {} {
  global block start_pins estimated_nets
  est::set_parasitics_src placement
  read_corners $::env(ECO_SPEF)
  set estimated $estimated_nets
  dict for {name pins} [net_pin_names $block] {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
      lappend estimated $name
    }
  }
  set count 0
  foreach name [lsort -unique $estimated] {
    # a net that a later repair removed is gone
    set net [sta::find_net $name]
    if {$net ne "NULL" && $net ne ""} {
      est::estimate_parasitic_net $net
      incr count
    }
  }
  return $count
}

proc worst {side} {
  global corners
  set worst 1.0
  foreach corner $corners {
    set worst [expr {min($worst, [sta::worst_slack_scene $corner $side])}]
  }
  return $worst
}

restore_parasitics
set handle [open $stage.txt w]
foreach line [slack_lines $mode] {
  puts $handle "before $line"
}

# The frozen tree's clock fixes (flow/clock_fix.tcl) again on the raised capacitance, at the
# ECO's limits: a buffer for register clock pins at the far end of a long leaf wire, and SLVT
# clock buffers over the latest port registers. The kit update raised run 014's clock slew from
# 78.7 to 86.5 ps and its latest port register from +64.2 to +68.9 ps at sign-off.
if {$mode eq "func"} {
  if {[lsearch -exact $corners $eco_clock_corner] < 0} {
    error "eco: the clock fixes need corner $eco_clock_corner, loaded are $corners"
  }
  source $flow_dir/clock_report.tcl
  source $flow_dir/clock_fix.tcl
  set clock_log [open ${stage}_clock_fix.txt w]
  clock_fix_split $eco_clock_slew $eco_clock_buffer $eco_clock_radius $clock_log
  restore_parasitics
  clock_fix_port_skew clk_core $eco_clock_corner $eco_clock_port_target $eco_clock_port_floor $eco_clock_rounds $clock_log
  close $clock_log
  # A cell swapped outside the repair leaves its nets marked for a new estimate, which the next
  # repair refuses (EST-0104, inconsistent parasitics state); every net is estimated once more and
  # the extraction read over it, as at the start.
  estimate_parasitics -placement
  restore_parasitics
  foreach line [slack_lines $mode] {
    puts $handle "after clock fixes $line"
  }
}

# Slew first, then rounds of setup and hold. Setup is repaired by sizing and flavour
# alone, which keep each net's pins. Pins are not swapped either: a swapped pin is no node of
# its net's extraction, and timed on run 013's ECO database it read no wire delay and the
# driver's slew on a 106 um net that the routed extraction read at 100 ps and 303 ps. With
# buffering allowed as well (a trial on run 013's database) the repair inserted 2 buffers,
# gained nothing over the rounds without them, and the incremental global route then stopped
# on congestion (GRT-0116).
if {$mode eq "func" && $corners eq $eco_slew_corner} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  restore_parasitics
}
set_dont_touch [get_cells -filter "ref_name =~ ICG*"]
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  if {$mode eq "func" && [worst max] < $eco_setup_margin * 1e-12} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
    restore_parasitics
  }
  if {[worst min] < $eco_hold_margin * 1e-12} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
    restore_parasitics
  }
  set setup [expr {[worst max] * 1e12}]
  set hold [expr {[worst min] * 1e12}]
  puts $handle [format "round %d setup worst %.1f hold worst %.1f" $round $setup $hold]
  puts [format "eco: round %d, setup worst %.1f ps, hold worst %.1f ps" $round $setup $hold]
  if {($mode ne "func" || $setup >= $eco_setup_margin) && $hold >= $eco_hold_margin} break
}
unset_dont_touch [get_cells -filter "ref_name =~ ICG*"]
close $handle

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving $name]} continue
  if {![dict exists $placed $name]} continue
  if {[dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net whose pins changed or moved is routed again
set after [net_pins $block]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed_nets $name
  }
}
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# the global router also takes the wires off every net on a cell that changed flavour
global_route -end_incremental -congestion_report_file ${stage}_congestion.rpt
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
puts "eco: $rerouted nets to route"

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_cells $name
  }
}
write_names ${stage}_cells.txt $changed_cells
write_names ${stage}_nets.txt $changed_nets
set estimated $estimated_nets
dict for {name pins} [net_pin_names $block] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    lappend estimated $name
  }
}
write_names ${stage}_estimated.txt $estimated

restore_parasitics
set handle [open $stage.txt a]
foreach line [slack_lines $mode] {
  puts $handle "global route $line"
}
puts $handle "to route $rerouted nets"
close $handle

check_placement -verbose
global_connect
write_db $::env(ECO_OUTPUT)
