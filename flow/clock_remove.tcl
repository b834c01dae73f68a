# Clock buffers left without a load, removed. Sourced after flow/clock_gates.tcl, whose
# clock_input it uses, by the global route and the routed repair after each balancing pass.

# A gate that climbs can leave the buffers that fed it without a load. Such a buffer has no route
# to its output pin, which stopped the detailed route (DRT-0222, a pin visited by no guide) after
# the global route's balancing on a trial, so it is removed, and the buffer before it if that is
# left without a load in turn. Returns the number removed.
proc remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set dead {}
    foreach net [$block getNets] {
      if {[llength [$net getBTerms]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      if {[$net getSigType] ne "CLOCK" && ![regexp {^(clkdelay|clkbuf|delaybuf|clkfix)_} [[$driver getInst] getName]]} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set inst [$driver getInst]
      if {$loads == 0 && [clock_input $inst] ne "NULL" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend dead [list $inst $net]
      }
    }
    if {![llength $dead]} break
    foreach pair $dead {
      lassign $pair inst net
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

# A clock gate's output drives its branch's first buffer, which the tree builder places at the
# centre of its loads. The gate is a weak cell, and its delay followed the length of that wire: a
# legalization that moved two gates by 4 um moved their branches by 24 and 25 ps (run 016's trial
# tree). The buffer moves beside the gate, so that the gate drives a short wire and the strong
# buffer the long one.
proc gate_buffers_beside {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] findITerm Y] eq "NULL"} continue
    set buffer [lindex $loads 0]
    lassign [$inst getLocation] x y
    $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# every cell that drives a clock net, and the dummy loads, kept in place by later legalizations
proc lock_clock_cells {} {
  set block [ord::get_db_block]
  set locked 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[$iterm isOutputSignal] || [string match clkload* [$inst getName]]} {
        if {[$inst getPlacementStatus] ne "FIRM"} {
          $inst setPlacementStatus FIRM
          incr locked
        }
      }
    }
  }
  return $locked
}
