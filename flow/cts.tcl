source [file dirname [file normalize [info script]]]/load_corners.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/clock_report.tcl
set block [ord::get_db_block]

set flow_sdc [flow_sdc $sdc 4_cts_func.sdc]
read_sdc $flow_sdc
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer
set_dont_use $repair_dont_use
set_dont_use *_ASAP7_75t_SL

# The SRAMs leave the tree while it is built, or the builder gives them a macro tree of
# their own that arrives well before the registers'. They join its nearest leaf after.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  lappend macro_clocks [list $inst [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}

# Clock buffers moved to their loads. The tree builder places its buffers on the points of an
# H-tree over each net's whole extent, and hangs each group of sinks on one of them. In run 010's
# tree, 187 leaf buffers behind the clock gates sat more than 15 um from their sinks' centroid, up
# to 83 um in the window table, whose leaf wires then reached 150 ps of clock slew at TT after
# routing; and one level-5 buffer of the register tree at the west edge, 100 um north of its six
# leaves, needed a repeater and made the unpacker's port registers the latest (+70.1 ps at SS).
# Each buffer whose loads' centroid lies farther than the given distance moves there, the lowest
# level first, so that each level sees its loads where they end up, with the tree's dummy loads on
# its net; the repair stage legalizes them. On run 010's tree (placement parasitics, SS) this
# moved 281 buffers, took the clock pins over 60 ps from 407 to 0 and the latest port register
# from +75.4 to +62.4 ps after the mean.
proc buffer_height {inst} {
  set height 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} continue
    if {[[$load getMaster] getType] eq "CORE" && [$load findITerm A] ne "NULL" && [$load findITerm Y] ne "NULL"} {
      set height [expr {max($height, 1 + [buffer_height $load])}]
    }
  }
  return $height
}

proc move_clock_buffers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set order {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getType] ne "CORE" || [$inst findITerm A] eq "NULL"} continue
    lappend order [list [buffer_height $inst] $inst]
  }
  set moved 0
  set farthest 0
  foreach item [lsort -integer -index 0 $order] {
    set inst [lindex $item 1]
    set sum_x 0
    set sum_y 0
    set count 0
    set dummies {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} {
        lappend dummies $load
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} continue
    set x [expr {int($sum_x / $count)}]
    set y [expr {int($sum_y / $count)}]
    lassign [$inst getLocation] buffer_x buffer_y
    set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
    if {$distance <= $limit} continue
    set farthest [expr {max($farthest, $distance)}]
    foreach moving [concat [list $inst] $dummies] {
      $moving setLocation $x $y
      $moving setPlacementStatus PLACED
    }
    incr moved
  }
  puts [format "cts: %d clock buffers moved to their loads, farthest %.1f um away" $moved $farthest]
}

# Repeaters that the tree builder's net repair put on long clock nets (wire*). The long nets were
# those of buffers far from their loads, which move_clock_buffers then closes up, so a repeater
# would only add a stage: in run 010's tree, wire8490 split a level-5 net of the register tree at
# the west edge and made its leaves the latest port registers. Removing it and moving the buffers
# took the latest port register from +62.4 to under +50 ps after the mean (run 010's tree,
# placement parasitics, SS), the earliest staying at -53.3.
proc remove_clock_repeaters {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match wire* [$inst getName]]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set input_net [$input getNet]
    set output_net [$output getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  puts "cts: $removed clock repeaters removed"
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $leaf_sinks -sink_clustering_max_diameter $leaf_diameter \
  -balance_levels -repair_clock_nets -apply_ndr none
remove_clock_repeaters
move_clock_buffers $clock_buffer_distance

# Gated branches and leaf buffers balanced against the ungated registers' mean arrival at the slow
# corner (flow/clock_gates.tcl): a late branch's input climbs the tree and an early one gets delay
# buffers. The tree builder's own balance left gated branches from 55 ps before to 37 ps after the
# ungated mean, and the leaves of the free tree over 67 ps (run 016's tree, placement parasitics).
# Each pass works on a legalized tree, since legalization moves the clock cells that the builder
# left overlapping, and the last pass's delay buffers are legalized before the tree is locked.
source $flow_dir/clock_gates.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
puts "cts: [gate_buffers_beside] gated branches' first buffers moved beside their gates"
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  set handle [open $out/4_1_balance_$pass.txt w]
  set changed [balance_clock_gates $reference_clock 1 $balance_tolerance $balance_delay_cell $balance_delay_step $handle]
  close $handle
  puts "cts: balance pass $pass changed $changed branches"
}
detailed_placement

# SRAM clock pins, each on a buffer of its own beside the pin. A leaf buffer would arrive late with
# the 25 fF pin on it, so the buffer is fed from a level of the tree chosen by the SRAM's own slack:
# it starts one level above its nearest leaf and climbs while hold at its inputs is short of a
# target and their setup slack stays above a floor. An early SRAM clock gives its
# inputs hold and takes their setup, and gives its outputs setup.
estimate_parasitics -placement
set corner [lindex $corners 0]
set dbu [$block getDbUnitsPerMicron]
set register_mean [dict get [lindex [::clock_arrival::measure $reference_clock] 2] $corner]

proc macro_arrival {inst corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  dict for {clock corners} $found {
    return [dict get $corners $corner]
  }
  error "cts: [$inst getName] has no clock arrival"
}

# worst setup and hold slack over the SRAM's inputs, and worst setup over its outputs, ps
proc macro_slack {inst} {
  set setup 1e6
  set hold 1e6
  set output 1e6
  foreach pin [get_pins [$inst getName]/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk"} continue
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {![string is double -strict $late] || ![string is double -strict $early]} continue
    if {[get_property $pin direction] eq "input"} {
      set setup [expr {min($setup, $late)}]
      set hold [expr {min($hold, $early)}]
    } else {
      set output [expr {min($output, $late)}]
    }
  }
  return [list $setup $hold $output]
}

foreach item $macro_clocks {
  lassign $item inst clock
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach net [get_nets [format $clock_net_pattern $clock]] {
    set leaf [$block findNet [get_full_name $net]]
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $clock for [$inst getName]"
  }

  # the buffer sits west of the macro's keep-out, level with the pin
  set box [$inst getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_[$inst getName]]
  $buffer setLocation [expr {[$box xMin] - int($macro_clock_buffer_gap * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block clknet_[$inst getName]]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $clock_pin connect $macro_net

  set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set level 1
  [$buffer findITerm A] connect $feed
  estimate_parasitics -placement
  lassign [macro_slack $inst] setup hold output
  set arrival [macro_arrival $inst $corner]
  while {$hold < $macro_hold_target} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL" || [$upper getSigType] ne "CLOCK" || [llength [$upper getBTerms]]} break
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    estimate_parasitics -placement
    set trial [macro_slack $inst]
    if {[lindex $trial 0] < $macro_setup_floor} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      estimate_parasitics -placement
      break
    }
    set feed $upper
    incr level
    lassign $trial setup hold output
    set arrival [macro_arrival $inst $corner]
  }
  puts [format "cts: %s fed %d levels above its nearest leaf %s, %+.1f ps from the register mean; inputs setup %+.1f ps, hold %+.1f ps; outputs setup %+.1f ps" \
    [$inst getName] $level [[[$best getFirstOutput] getInst] getName] [expr {($arrival - $register_mean) * 1e12}] $setup $hold $output]
}
global_connect

# The two clocks come from one tester source while shifting, so clk_reg's tree is
# delayed at its root to the core tree's mean insertion delay. Otherwise every path
# between them, the lockup latch too, holds against the whole difference.
estimate_parasitics -placement
set clock_pin [$block findBTerm $delayed_clock]
set box [$clock_pin getBBox]
set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 2}]]
set target [dict get [lindex [::clock_arrival::measure $reference_clock] 2] $corner]
set delayed [dict get [lindex [::clock_arrival::measure $delayed_clock] 2] $corner]
set count [expr {min($delay_buffer_limit, int(round(($target - $delayed) * 1e12 / $delay_buffer_step)))}]
for {set index 0} {$index < $count} {incr index} {
  insert_buffer -net [[$clock_pin getNet] getName] -buffer_cell $delay_buffer -location $location \
    -buffer_name ${delayed_clock}_delay_$index -net_name ${delayed_clock}_delayed_$index
}
detailed_placement
estimate_parasitics -placement
set delayed [dict get [lindex [::clock_arrival::measure $delayed_clock] 2] $corner]
puts [format "cts: %d delay buffers at the root of %s, %.1f ps from the mean of %s" $count $delayed_clock [expr {($target - $delayed) * 1e12}] $reference_clock]

# Port budgets count from the mean register arrival, and the registers at the die's edges sit on
# the tree's latest leaves. Their spread is reported here. Buffers of their own, fed from a higher
# level, loaded the upper nets and made other leaves later (727 to 862 port registers more than
# 30 ps off on the seeded placement), so none are added.
estimate_parasitics -placement
lassign [::clock_arrival::measure $reference_clock] name pins means
set mean [dict get $means $corner]
set arrival {}
dict for {pin times} $pins {
  dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $times $corner]
}
set worst 0
set outside 0
foreach register [port_registers] {
  if {![dict exists $arrival $register]} continue
  set offset [expr {([dict get $arrival $register] - $mean) * 1e12}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
  if {abs($offset) > $port_skew_target} {
    incr outside
  }
}
puts [format "cts: port registers, %d more than %d ps from the mean, worst %+.1f ps" $outside $port_skew_target $worst]

# the clock arrival of every clk_core register at the slow corner orders the scan chains next
lassign [::clock_arrival::measure clk_core] name pins means
set handle [open $out/4_1_tree_arrival.txt w]
dict for {pin times} $pins {
  puts $handle "[[sta::sta_to_db_inst [$pin instance]] getName] [format %.1f [expr {[dict get $times $corner] * 1e12}]]"
}
close $handle

# The repairs that follow legalize around the tree and leave it where it was balanced
puts "cts: [lock_clock_cells] clock cells locked in place"
write_db $out/4_1_tree.odb
