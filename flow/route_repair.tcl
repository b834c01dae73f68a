source [file dirname [file normalize [info script]]]/load_corners.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/clock_report.tcl
set block [ord::get_db_block]

# detailed route attempts of the whole block (flow/reroute.tcl), and decap put back where its
# place is free
set route_attempts 3
set decap_restore 1

# Repair on the routed database with its own extracted parasitics. The earlier repairs held
# their margins on estimates, which extraction does not keep exactly. The functional pass repairs
# slew, setup and hold; the shift pass, on the shift SDC, repairs hold alone.
set mode $::env(FLOW_MODE)
set stage [file rootname $::env(FLOW_OUTPUT)]
set ::clock_tree_built 1
switch $mode {
  func {set repair_sdc [flow_sdc $sdc ${stage}_func.sdc]}
  shift {set repair_sdc [flow_sdc $shift_sdc ${stage}_shift.sdc]}
  slew {set repair_sdc [flow_sdc $sdc ${stage}_func.sdc]}
  default {error "route_repair: unknown mode $mode"}
}
set_dont_use $repair_dont_use
# the extraction ahead of the SDC, whose port budgets choose their reference register from it
foreach corner $corners {
  read_spef -corner $corner $out/$::env(FLOW_SPEF)
}
read_sdc $repair_sdc
foreach corner $corners {
  read_spef -corner $corner $out/$::env(FLOW_SPEF)
}
clock_report $out/${stage}_before.txt $corners

# The slew pass runs after the shift pass, whose route of the whole block is the last. Its slew
# repair came before that route, and run 019's shift route gave one scan-enable net (70 loads, the
# same capacitance as before) 339 ps at its far pins against 202 ps in run 018 and a limit of 320 ps.
# The pass repairs slew and capacitance on the routed extraction, with hold rounds after, and routes
# the block again, only where a pin is over its limit; otherwise the database goes on unchanged.
if {$mode eq "slew"} {
  set slew_over [sta::max_slew_violation_count]
  set cap_over [sta::max_capacitance_violation_count]
  set handle [open $out/${stage}_over.txt w]
  puts $handle "before: slew $slew_over capacitance $cap_over pins over their limits"
  close $handle
  puts "route_repair: slew pass, $slew_over pins over their slew limit, $cap_over over their capacitance limit"
  if {$slew_over == 0 && $cap_over == 0} {
    write_db $out/$::env(FLOW_OUTPUT)
    exit
  }
}

# each net's pins and their places, to find what the repair changed
proc net_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes $block]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set fixed [$inst getName] [$inst getMaster]
  }
}

# decap comes out with the filler, and goes back where the repair leaves its place free
source $flow_dir/decap.tcl
set decaps [decap_places $block $decap_cells]
remove_fillers
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# each net's pin names, which its extracted parasitics are written against
proc net_pin_names {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set names [$net getName] [lsort $pins]
  }
  return $names
}
set extracted_pins [net_pin_names $block]

# A net keeps its extracted parasitics while its pins are those that the extraction saw, even
# where a cell on it was resized or moved by legalization. A net whose pins the repair changed
# takes an estimate from placement on the flow's wire layers until it is routed: without one it
# times as if the new pins had no wire, and run 013's repair read +55.4 ps at SS after it hung a
# clone on a 106 um net, which the extraction after routing read at -41.5 ps. A net that only
# has a resized or moved cell keeps its extraction rather than an estimate, since the estimate
# reads long wires short: the kit-update ECO of run 013, which estimated every such net, read
# +12.2 ps at global route and -49.3 ps after routing.
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer
# A single net's estimate comes out without wire until the whole design has been estimated once
# (in a session on run 013's ECO database a 106 um net read 0.00 fF of wire, and 22.7 fF after
# one estimate of every net), so every net is estimated once here and the extraction read over it.
estimate_parasitics -placement
proc restore_parasitics {} {
  global block extracted_pins corners out
  est::set_parasitics_src placement
  foreach corner $corners {
    read_spef -corner $corner $out/$::env(FLOW_SPEF)
  }
  set estimated 0
  dict for {name pins} [net_pin_names $block] {
    if {[dict exists $extracted_pins $name] && [dict get $extracted_pins $name] eq $pins} continue
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      error "route_repair: changed net $name not found by the timer"
    }
    est::estimate_parasitic_net $net
    incr estimated
  }
  return $estimated
}
# the estimate of every net above is replaced by the extraction again
restore_parasitics
proc worst {side} {
  global corners
  set worst 1.0
  foreach corner $corners {
    set worst [expr {min($worst, [sta::worst_slack_scene $corner $side])}]
  }
  return [expr {$worst * 1e12}]
}
set handle [open $out/${stage}_rounds.txt w]
proc log_round {label} {
  global handle
  set line [format "%s: setup worst %.1f ps, hold worst %.1f ps" $label [worst max] [worst min]]
  puts $handle $line
  puts "route_repair: $line"
}
log_round "before repair"

# Clock fixes, functional pass only: a buffer for register clock pins at the far end of a long
# leaf wire (ahead of the balancing below), and SLVT clock buffers over the latest port registers
# (after it; flow/clock_fix.tcl). The
# limits sit inside the sign-off's: 60 ps of clock slew at the typical corner, which read about
# 6.5 ps lower than the slow corner on run 014, and 55.6 ps of port skew, which the kit update's
# wire capacitance raised by 4.7 ps on run 014.
set clock_fix_slew 55
set clock_fix_buffer BUFx4_ASAP7_75t_L
set clock_fix_radius 15
set clock_fix_port_target 40
set clock_fix_port_floor 30
set clock_fix_rounds 3

# Gated branches balanced again on the detailed route's own extraction, functional pass only.
# The tree stage balanced them on estimates with clock wires on M5, which the register tree keeps
# after routing but the tree that reaches the clock gates does not: on run 016's detailed route one
# net of that tree (delaynet_38_clk_core, 159 um across, routed over 270 um of M4 to M7) read 88.4 ps
# extracted against 12.8 ps estimated, and the window table's gates came 86 to 114 ps after the
# ungated registers' mean (skew 157.6 ps at SS). A late gate climbs up to route_balance_levels
# levels of that tree, to a net with a pin within route_balance_reach um of it; an early one gets
# delay buffers beside it (flow/clock_gates.tcl). Each pass is judged on the extraction with the
# changed nets estimated. A side session with these settings on run 016's detailed route read
# 64.7 ps over all clk_core registers at SS after three passes.
#
# The clock fixes' split (below) goes in ahead of the balancing, and the passes balance its buffers
# like the gates: run 017's and run 018's split buffers, added after the balancing and fed from
# the leaf net, put 7 registers a buffer's delay after the rest (run 018: the latest at 531.5 ps
# against a mean of 460.5 ps at SS, 99.9 ps of skew; 65.1 ps without them on run 017).
set route_balance_passes 3
set route_balance_levels 8
set route_balance_reach 40
if {$mode eq "func"} {
  source $flow_dir/clock_fix.tcl
  set clock_log [open $out/${stage}_clock_fix.txt w]
  clock_fix_split $clock_fix_slew $clock_fix_buffer $clock_fix_radius $clock_log
  # the split's new nets are estimated until routed
  estimate_parasitics -placement
  puts "route_repair: [restore_parasitics] changed nets estimated after the clock split"
  source $flow_dir/clock_gates.tcl
  source $flow_dir/clock_remove.tcl
  for {set pass 1} {$pass <= $route_balance_passes} {incr pass} {
    set balance_log [open $out/${stage}_balance_$pass.txt w]
    set changed [balance_clock_gates clk_core 1 $balance_tolerance $balance_delay_cell $balance_delay_step \
      $balance_log $route_balance_levels $route_balance_reach clkfix_*_buf]
    puts $balance_log "[remove_unloaded_clock_buffers] clock buffers left without a load removed"
    close $balance_log
    estimate_parasitics -placement
    puts "route_repair: balance pass $pass changed $changed branches, [restore_parasitics] changed nets estimated"
    log_round "after balance pass $pass"
    if {$changed == 0} break
  }
}

# the port-skew fix, after the balancing
if {$mode eq "func"} {
  clock_fix_port_skew clk_core [lindex $corners 0] $clock_fix_port_target $clock_fix_port_floor $clock_fix_rounds $clock_log
  close $clock_log
  # A cell swapped outside the repair leaves its nets marked for a new estimate, which the next
  # repair refuses (EST-0104, inconsistent parasitics state); every net is estimated once more and
  # the extraction read over it, as at the start.
  estimate_parasitics -placement
  puts "route_repair: [restore_parasitics] changed nets estimated after the clock fixes"
  clock_report $out/${stage}_clock_fixed.txt $corners
  log_round "after clock fixes"
}

set_dont_touch [clock_nets]
if {$mode in {func slew}} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  puts "route_repair: [restore_parasitics] changed nets estimated after the slew repair"
}
# Setup is repaired in up to three rounds, each judged on the extraction read again with the changed nets
# estimated. No gate is cloned and no pin swapped: a clone hangs on its source's net, and a swap
# changes the pins of two nets, each of which then times on an estimate until it is routed.
set route_repair_rounds 3
set_dont_touch [get_cells -filter "ref_name =~ ICG*"]
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  if {$mode eq "func" && [worst max] < $route_setup_margin} {
    repair_timing -setup -setup_margin $route_setup_margin -skip_gate_cloning -skip_pin_swap -verbose
    restore_parasitics
  }
  if {[worst min] < $route_hold_margin} {
    repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
    restore_parasitics
  }
  log_round "round $round"
  if {($mode ne "func" || [worst max] >= $route_setup_margin) && [worst min] >= $route_hold_margin} break
}
unset_dont_touch [get_cells -filter "ref_name =~ ICG*"]
unset_dont_touch [clock_nets]

# Only new and resized cells move, so that the wires of every other net stay valid
set locked {}
dict for {name master} $fixed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getMaster] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Decap elsewhere would land under wires that were routed around the filler, so the other gaps
# take plain filler. The filler placement keeps the cells that the last legalization saw and
# overlapped the decap put back after it (DPL-0033 on a trial), so a second legalization, which
# moves nothing, reads them in first.
set removed [llength $decaps]
if {!$decap_restore} {
  set decaps {}
}
lassign [restore_decaps $block $decaps] restored taken
puts "route_repair: $removed decap cells removed, $restored put back, $taken places taken by the repair"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $filler_cells
check_placement -verbose
puts "route_repair: [restore_parasitics] changed nets estimated after legalization"
log_round "after legalization"
close $handle

# the nets whose pins the repair changed or moved, counted for the log; their guides are brought
# up to date by the incremental global route, and every net is routed again (flow/reroute.tcl)
set after [net_shapes $block]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  incr changed
}
puts "route_repair: $changed nets changed or moved"

global_route -end_incremental -congestion_report_file $out/${stage}_congestion.rpt
source $flow_dir/reroute.tcl
reroute_block $block $out/${stage}_drc.rpt $out/${stage}_maze.log $route_end_iteration $route_attempts
global_connect
check_antennas -report_file $out/${stage}_antenna.rpt
write_db $out/$::env(FLOW_OUTPUT)
