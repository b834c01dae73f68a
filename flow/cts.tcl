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

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# SRAM clock pins on the nearest leaf of the ungated register tree of their own clock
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
  # A leaf buffer with an SRAM's clock pin on it arrives about 130 ps after its flops, so the
  # SRAM takes a buffer of its own, fed from the net that feeds the leaf buffer.
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_[$inst getName]]
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block clknet_[$inst getName]]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $macro_net
  $clock_pin connect $macro_net
  puts "cts: [$inst getName] on its own buffer beside [$leaf_buffer getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}
global_connect

# The two clocks come from one tester source while shifting, so clk_reg's tree is
# delayed at its root to the core tree's mean insertion delay. Otherwise every path
# between them, the lockup latch too, holds against the whole difference.
set ::clock_tree_built 1
estimate_parasitics -placement
set clock_pin [$block findBTerm $delayed_clock]
set box [$clock_pin getBBox]
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 2}]]
set corner [lindex $corners 0]
set target [dict get [lindex [::clock_arrival::measure $reference_clock] 2] $corner]
set delayed [dict get [lindex [::clock_arrival::measure $delayed_clock] 2] $corner]
set count [expr {min($delay_buffer_limit, int(round(($target - $delayed) * 1e12 / $delay_buffer_step)))}]
for {set index 0} {$index < $count} {incr index} {
  insert_buffer -net [[$clock_pin getNet] getName] -buffer_cell $delay_buffer -location $location \
    -buffer_name ${delayed_clock}_delay_$index -net_name ${delayed_clock}_delayed_$index
}
estimate_parasitics -placement
set delayed [dict get [lindex [::clock_arrival::measure $delayed_clock] 2] $corner]
puts [format "cts: %d delay buffers at the root of %s, %.1f ps from the mean of %s" $count $delayed_clock [expr {($target - $delayed) * 1e12}] $reference_clock]

# the clock arrival of every clk_core register at the slow corner orders the scan chains next
lassign [::clock_arrival::measure clk_core] name pins means
set handle [open $out/4_1_tree_arrival.txt w]
dict for {pin times} $pins {
  puts $handle "[[sta::sta_to_db_inst [$pin instance]] getName] [format %.1f [expr {[dict get $times $corner] * 1e12}]]"
}
close $handle

write_db $out/4_1_tree.odb
