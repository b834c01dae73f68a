# Gated branches balanced against the free tree. The tree builder hangs each clock gate on a net of
# the tree near it and balances the levels coarsely, so a gated branch can arrive tens of ps before
# or after the ungated registers. Each gate's own delay to its registers stays as built, and its
# clock input moves to the tree net near it whose arrival brings its registers to the ungated mean.
# Works on the timer's view at the first corner loaded; sourced by the tree stage.

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock_gates: [[$iterm getInst] getName] not found by the timer"
  }
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time]} {
    error "clock_gates: no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# the clock gate nearest above a clock net, NULL for a net of the free tree, and the clock port at
# the root
proc net_origin {net} {
  set gate NULL
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list $gate [[lindex $ports 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {$gate eq "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst
    }
    set input [clock_input $inst]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list $gate ""]
}

proc gate_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match clkload* [$inst getName]]} continue
      if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        lappend pins $iterm
      } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

# the register clock pins of a net that drives registers alone, or nothing
proc leaf_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} continue
    if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
      return {}
    }
    lappend pins $iterm
  }
  return $pins
}

# distance in um from a point (database units) to the nearest pin of a net
proc net_reach {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set d [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A late branch climbs at most max_levels levels, to a net that has a pin within max_reach um of
# its gate (0: any distance). With leaves set, leaf_pattern (when not empty) names the leaf buffers
# that are balanced; the others are left.
proc balance_clock_gates {clock leaves tolerance delay_cell delay_step log {max_levels 4} {max_reach 0} {leaf_pattern ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # ungated registers and clock gates of the clock
  set ungated {}
  set gates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[string match clknet_u_* [$net getName]]} continue
    lassign [net_origin $net] gate root
    if {$root ne $clock} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set gates [$inst getName] [list $inst $iterm]
      } elseif {$gate eq "NULL" && [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        lappend ungated [pin_arrival $iterm]
      }
    }
    # a leaf buffer of the free tree, which drives registers alone, is balanced like a gate; one
    # that leaf_pattern names is balanced behind a gate too, where it climbs no higher than the
    # gate's own net
    if {$leaves && ($gate eq "NULL" || $leaf_pattern ne "") && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      set input [clock_input $driver]
      if {$input ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]] && [leaf_registers $net] ne ""
          && ($leaf_pattern eq "" || [string match $leaf_pattern [$driver getName]])} {
        dict set gates [$driver getName] [list $driver $input]
      }
    }
  }
  if {![llength $ungated]} {
    error "clock_gates: $clock reaches no ungated register"
  }
  set target [mean $ungated]
  puts $log [format "ungated registers of %s: %d, mean arrival %.1f ps" $clock [llength $ungated] $target]

  set changed 0
  set climbs {}
  dict for {name unit} $gates {
    lassign $unit gate input
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set registers [gate_registers $gate]
    } else {
      set registers [leaf_registers [[$gate findITerm Y] getNet]]
    }
    if {![llength $registers]} continue
    set times {}
    foreach iterm $registers {
      lappend times [pin_arrival $iterm]
    }
    set now [pin_arrival $input]
    set late [expr {[mean $times] - $target}]
    set line [format "%s: %d registers %+.1f ps from the mean" $name [llength $registers] $late]

    # a late branch climbs the tree: the gate takes the net that feeds its net's driver
    if {$late > $tolerance} {
      set net [$input getNet]
      set best_net ""
      set best_late $late
      lassign [$gate getLocation] gate_x gate_y
      for {set level 1} {$level <= $max_levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_input [clock_input [$driver getInst]]
        if {$driver_input eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} break
        set upper [$driver_input getNet]
        if {$upper eq "NULL" || [llength [$upper getBTerms]]} break
        set expected [expr {$late - ($now - [pin_arrival $driver_input])}]
        set reach [net_reach $upper $gate_x $gate_y]
        if {abs($expected) < abs($best_late) && ($max_reach <= 0 || $reach <= $max_reach)} {
          set best_net $upper
          set best_late $expected
          set best_level $level
        }
        set net $upper
      }
      if {$best_net eq "" || abs($late) - abs($best_late) < $tolerance} {
        puts $log "$line, left"
        continue
      }
      lappend climbs [list $input $best_net]
      incr changed
      puts $log [format "%s, moved %d levels up from %s to %s, expected %+.1f ps" $line $best_level [[$input getNet] getName] [$best_net getName] $best_late]
      continue
    }

    # an early branch gets delay buffers beside the gate
    if {$late < -$tolerance} {
      set count [expr {int(round(-$late / $delay_step))}]
      if {$count < 1} {
        puts $log "$line, left"
        continue
      }
      lassign [$gate getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      for {set index 0} {$index < $count} {incr index} {
        set suffix 0
        while {[$block findInst clkdelay_${suffix}] ne "NULL"} {incr suffix}
        insert_buffer -net [[$input getNet] getName] -load_pins [list [get_pins $name/[[$input getMTerm] getName]]] -buffer_cell $delay_cell \
          -location $location -buffer_name clkdelay_$suffix -net_name clknet_clkdelay_$suffix
      }
      incr changed
      puts $log [format "%s, %d delay buffers added" $line $count]
      continue
    }
    puts $log "$line, left"
  }

  # The moves go in after every delay buffer, because insert_buffer refuses to run on nets that
  # were reconnected outside it (EST-0104) until they are estimated again.
  foreach climb $climbs {
    lassign $climb input net
    $input disconnect
    $input connect $net
  }
  return $changed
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
