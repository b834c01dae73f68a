# Clock fixes on the routed database, sourced by the routed repair (functional pass) and by the
# kit-update ECO. Each works on the timer's view of the database as loaded, at the slow corner,
# and changes only what its figures name. Both need clock_report.tcl (port_registers,
# clock_arrival::measure).

# A register clock pin whose slew at the slow corner is above $limit (ps) hangs at the far end of
# a long leaf wire: run 014's seven clock pins over the typical-corner slew limit sat 40 to 50 um
# from their BUFx12, three and four registers at the end of 20 fF of wire, while the driver's own
# output slew was 22 ps. Such pins are grouped by place (within $radius um of a group's first pin)
# and each group farther than $radius um from the driver gets a buffer of its own at its centre,
# fed from the same net. Returns the
# number of buffers added; each is logged.
proc clock_fix_split {limit master_name radius log} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_fix_split: no master $master_name"
  }
  # register clock pins over the limit, by net
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        error "clock_fix_split: [$inst getName] not found by the timer"
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        dict lappend over [$net getName] [list $iterm $slew]
      }
    }
  }
  set added 0
  dict for {name pins} $over {
    set net [$block findNet $name]
    # groups by place
    set groups {}
    foreach entry $pins {
      lassign [[lindex $entry 0] getAvgXY] found x y
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] gx gy members
        if {abs($x - $gx) + abs($y - $gy) <= $radius * $dbu} {
          lset groups $i 2 [concat $members [list $entry]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $entry]]
      }
    }
    # a group beside the driver is left: its slew comes from the far load that the other groups take
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    foreach group $groups {
      set members [lindex $group 2]
      lassign $group gx gy
      if {abs($gx - $driver_x) + abs($gy - $driver_y) <= $radius * $dbu} {
        puts $log [format "split %s: %d register clock pins within %d um of the driver left on the net" $name [llength $members] $radius]
        continue
      }
      set sx 0
      set sy 0
      set worst 0
      foreach entry $members {
        lassign [[lindex $entry 0] getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set worst [expr {max($worst, [lindex $entry 1])}]
      }
      set cx [expr {$sx / [llength $members]}]
      set cy [expr {$sy / [llength $members]}]
      # names not yet taken: the ECO runs this again on a database that has the frozen stage's buffers
      set index $added
      while {[$block findInst clkfix_${index}_buf] ne "NULL" || [$block findNet clknet_clkfix_$index] ne "NULL"} {
        incr index
      }
      set buffer_name clkfix_${index}_buf
      set buffer [odb::dbInst_create $block $master $buffer_name]
      if {$buffer eq "NULL"} {
        error "clock_fix_split: $buffer_name could not be made"
      }
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block clknet_clkfix_$index]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      set moved {}
      foreach entry $members {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $new_net
        lappend moved [[$iterm getInst] getName]
      }
      puts $log [format "split %s: %d register clock pins up to %.1f ps at the slow corner onto %s (%s) at (%.1f, %.1f) um: %s" \
        $name [llength $members] $worst $buffer_name $master_name [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [join $moved " "]]
      incr added
    }
  }
  puts $log "split: $added buffers added for register clock pins over $limit ps at the slow corner"
  return $added
}

# Port registers arrive within 5% of the period of the mean register arrival at every corner.
# The latest ones sit on whole subtrees at the die's west and south edges (run 014: 46 port
# registers over 55.6 ps at the slow corner, worst +64.2 ps). A clock buffer whose every port
# register below it arrives more than $floor ps after the mean at the slow corner takes its SLVT
# flavour, which has the same footprint and pins, so no wire changes: the subtree arrives earlier
# while every other register keeps its arrival. Rounds until the latest port register is within
# $target ps of the mean. An STA trial on run 014's final database at the slow corner swapped 66
# buffers with a floor of 30 ps and brought the latest port register from +66.1 to +38.9 ps.
# Returns the number of buffers swapped.
proc clock_fix_port_skew {clock corner target floor rounds log} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means $corner]
    set arrival {}
    dict for {pin times} $pins {
      dict set arrival [get_full_name $pin] [expr {([dict get $times $corner] - $mean) * 1e12}]
    }
    set late {}
    set worst 0
    set ports {}
    foreach register [port_registers] {
      set pin [get_pins -quiet $register/CLK]
      if {$pin eq ""} continue
      set pin_name [get_full_name $pin]
      if {![dict exists $arrival $pin_name]} continue
      dict set ports $pin_name 1
      set offset [dict get $arrival $pin_name]
      set worst [expr {max($worst, $offset)}]
      if {$offset > $floor} {
        lappend late $pin_name
      }
    }
    puts $log [format "port skew round %d: mean arrival %.1f ps at %s, latest port register %+.1f ps, %d more than %d ps late" \
      $round [expr {$mean * 1e12}] $corner $worst [llength $late] $floor]
    if {$worst <= $target} break
    # buffers above the late registers whose port registers below are all late
    set verdict {}
    set chosen {}
    foreach pin_name $late {
      set pin [get_pins $pin_name]
      while 1 {
        set driver [clock_fix_driver $pin]
        if {$driver eq ""} break
        set cell [get_full_name $driver]
        set master [get_property [get_lib_cells -of_objects $driver] name]
        if {![regexp {^BUF} $master]} break
        if {![dict exists $verdict $cell]} {
          set all_late 1
          foreach sink [clock_fix_sinks [get_pins -of_objects $driver -filter "direction == output"]] {
            if {[dict exists $ports $sink] && [dict get $arrival $sink] <= $floor} {
              set all_late 0
              break
            }
          }
          dict set verdict $cell $all_late
        }
        if {![dict get $verdict $cell]} break
        dict set chosen $cell $master
        set pin [get_pins -of_objects $driver -filter "direction == input"]
      }
    }
    set count 0
    dict for {cell master} $chosen {
      if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} fast]} continue
      replace_cell $cell $fast
      puts $log "port skew round $round: $cell $master -> $fast"
      incr count
    }
    incr swapped $count
    if {$count == 0} break
  }
  puts $log "port skew: $swapped clock buffers swapped to SLVT"
  return $swapped
}

proc clock_fix_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $candidate]
  }
  return ""
}

# register clock pins below a clock buffer's output, through buffers, inverters and clock gates
proc clock_fix_sinks {pin} {
  set sinks {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend sinks {*}[clock_fix_sinks $out]
      }
    } else {
      lappend sinks [get_full_name $load]
    }
  }
  return $sinks
}
