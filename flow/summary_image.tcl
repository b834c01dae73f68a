read_db $::env(FLOW_OUT)/$::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard cells, registers and clock gates
set cells {}
set macros {}
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {lappend macros $inst}
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  lappend cells $inst
  set cell($inst) 1
  if {![$master isSequential]} continue
  if {[string match ICG* [$master getName]]} {
    set gate($inst) 1
    continue
  }
  set name [$inst getName]
  set prefix [lindex [split $name .] 0]
  if {$prefix eq $name} {
    set register($inst) {}
    continue
  }
  set register($inst) $prefix
  if {$prefix ni $units} {lappend units $prefix}
  incr unit_registers($prefix)
}

# one bit a register, one mask a unit
set index 0
foreach unit $units {set mask($unit) 0}
foreach inst [array names register] {
  set bit($inst) [expr {1 << $index}]
  incr index
  set unit $register($inst)
  if {$unit ne {}} {set mask($unit) [expr {$mask($unit) | $bit($inst)}]}
}

proc ones {value} {
  string length [string map {0 "" 1 1 2 1 3 11 4 1 5 11 6 11 7 111 8 1 9 11 a 11 b 111 c 11 d 111 e 111 f 1111} [format %llx $value]]
}

proc tally {value} {
  global units mask
  set counts {}
  foreach unit $units {
    set count [ones [expr {$value & $mask($unit)}]]
    if {$count > 0} {dict set counts $unit $count}
  }
  return $counts
}

proc leader {counts} {
  set best {}
  set most 0
  dict for {unit count} $counts {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  return $best
}

# registers below a net, through logic, buffers and clock gates
proc below {net} {
  global below register bit cell
  if {[info exists below($net)]} {return $below($net)}
  set below($net) 0
  set value 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[info exists register($inst)]} {
      set value [expr {$value | $bit($inst)}]
    } elseif {[info exists cell($inst)]} {
      set value [expr {$value | [fanout $inst]}]
    }
  }
  set below($net) $value
}

proc fanout {inst} {
  set value 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
      set value [expr {$value | [below $net]}]
    }
  }
  return $value
}

# registers above a net
proc above {net} {
  global above register bit cell
  if {[info exists above($net)]} {return $above($net)}
  set above($net) 0
  set value 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[info exists register($inst)]} {
      set value [expr {$value | $bit($inst)}]
    } elseif {[info exists cell($inst)]} {
      set value [expr {$value | [fanin $inst]}]
    }
  }
  set above($net) $value
}

proc fanin {inst} {
  set value 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [set net [$iterm getNet]] ne "NULL"} {
      set value [expr {$value | [above $net]}]
    }
  }
  return $value
}

# clock tree above the clock pins
proc clock_tree {net} {
  global clock_net clock cell register gate
  if {[info exists clock_net($net)]} return
  set clock_net($net) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![info exists cell($inst)] || [info exists register($inst)]} continue
    set clock($inst) 1
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {lappend inputs $input}
    }
    foreach input $inputs {
      if {[llength $inputs] == 1 || ([info exists gate($inst)] && [$input getSigType] eq "CLOCK")} {
        if {[set next [$input getNet]] ne "NULL"} {clock_tree $next}
      }
    }
  }
}
foreach inst [concat [array names register] [array names gate] $macros] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] eq "CLOCK" && [set net [$iterm getNet]] ne "NULL"} {
      clock_tree $net
    }
  }
}

# The tree's dummy loads drive nothing and go with the registers on their net.
foreach net [array names clock_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![info exists cell($inst)] || [info exists clock($inst)]} continue
    if {[info exists register($inst)] || [fanout $inst] != 0} continue
    set clock($inst) 1
    set load($inst) $net
  }
}

# Registers with generated names take the unit of the registers that they feed, or else
# of those that feed them. Once placed in a unit they count for it like the named ones.
set pending {}
foreach inst [array names register] {
  if {$register($inst) eq {}} {lappend pending $inst}
}
foreach {rule walk} {2 fanout 3 fanin} {
  set progress 1
  while {$progress} {
    set progress 0
    set waiting {}
    foreach inst $pending {
      set counts [tally [$walk $inst]]
      if {[dict size $counts] == 0} {
        lappend waiting $inst
        continue
      }
      set unit [leader $counts]
      set register($inst) $unit
      set mask($unit) [expr {$mask($unit) | $bit($inst)}]
      set owner($inst) [list $unit $rule]
      set progress 1
    }
    set pending $waiting
  }
}

# tie cells and what they alone drive
proc constant {inst} {
  global cell
  if {[string match CORE_TIE* [[$inst getMaster] getType]]} {return 1}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {return 0}
    set driven 0
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {![info exists cell($source)] || ![constant $source]} {return 0}
      set driven 1
    }
    if {!$driven} {return 0}
  }
  return 1
}

# Every other cell goes by its own name, then by the registers that it feeds, then by those
# that feed it. A clock tree cell needs a unit with over half of its registers, so the
# buffers near the root, which serve every unit, and those of the SRAMs alone stay outside.
foreach inst $cells {
  if {[info exists owner($inst)]} continue
  set name [$inst getName]
  set prefix [lindex [split $name .] 0]
  if {$prefix ne $name && $prefix in $units} {
    set owner($inst) [list $prefix 1]
    continue
  }
  if {[info exists load($inst)]} {
    set counts [tally [below $load($inst)]]
  } else {
    set counts [tally [fanout $inst]]
  }
  if {[info exists clock($inst)]} {
    set unit [leader $counts]
    if {$unit eq {}} {
      set owner($inst) [list {} "SRAM clock"]
    } elseif {2 * [dict get $counts $unit] <= [tcl::mathop::+ {*}[dict values $counts]]} {
      set owner($inst) [list {} "shared clock tree"]
    } else {
      set owner($inst) [list $unit 2]
    }
    continue
  }
  if {[dict size $counts] > 0} {
    set owner($inst) [list [leader $counts] 2]
    continue
  }
  set counts [tally [fanin $inst]]
  if {[dict size $counts] > 0} {
    set owner($inst) [list [leader $counts] 3]
  } elseif {[constant $inst]} {
    set owner($inst) [list {} "tie or constant"]
  } else {
    set owner($inst) [list {} "reaches no register"]
  }
}

# counts by unit and rule
foreach unit $units {
  set unit_cells($unit) 0
  foreach rule {1 2 3 clock} {set rule_cells($unit,$rule) 0}
}
set others {}
set other_reasons {}
foreach inst $cells {
  lassign $owner($inst) unit rule
  if {$unit eq {}} {
    lappend others $inst
    dict incr other_reasons $rule
    continue
  }
  incr unit_cells($unit)
  incr rule_cells($unit,$rule)
  if {[info exists clock($inst)]} {incr rule_cells($unit,clock)}
}
set units [lsort -command {apply {{a b} {
  expr {$::unit_cells($b) - $::unit_cells($a)}
}}} $units]
set report [open [file rootname $::env(FLOW_IMAGE)].txt w]
puts $report "Standard cells of $::env(FLOW_INPUT) (core and tie cells, without taps, fill and decaps) by unit."
puts $report "Rule 1 is the cell's own name, rule 2 the registers that it feeds, rule 3 those that feed it."
puts $report "The clock column counts the clock tree cells among them."
puts $report ""
puts $report [format "%-20s %7s %7s %7s %7s %7s" unit cells "rule 1" "rule 2" "rule 3" clock]
foreach unit $units {
  puts $report [format "%-20s %7d %7d %7d %7d %7d" $unit $unit_cells($unit) \
    {*}[lmap rule {1 2 3 clock} {set rule_cells($unit,$rule)}]]
}
puts $report [format "%-20s %7d" other [llength $others]]
puts $report [format "%-20s %7d" total [llength $cells]]
if {[llength $others] > 0} {
  puts $report ""
  puts $report "Cells in no unit:"
  foreach inst $others {
    puts $report "[$inst getName] [[$inst getMaster] getName] ([lindex $owner($inst) 1])"
  }
}
close $report

# cells, macros and the M8 and M9 straps, without signal routing
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Labels" visible true

# The GUI draws highlight groups 0 to 15 in fixed colours, and group 9 repeats group 6.
# Colours follow the named registers, which every stage keeps, so a unit has the same
# colour in every picture and the strong colours go to the large units.
set groups {0 1 2 3 4 5 6 7 8 12 15 10 11 13 14}
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #00a000 #c040c0 #6080ff #ffa500 #ffc0cb #40e0d0 #bfff00 #20a0a0 #b06030 #8040c0}
if {[llength $units] > [llength $groups]} {
  error "summary image: [llength $units] units and only [llength $groups] highlight groups"
}
set by_registers [lsort -command {apply {{a b} {
  expr {$::unit_registers($b) - $::unit_registers($a)}
}}} $units]
foreach unit $by_registers group $groups colour $colours {
  if {$unit eq {}} break
  set unit_group($unit) $group
  set unit_colour($unit) $colour
}
foreach inst $cells {
  set unit [lindex $owner($inst) 0]
  if {$unit ne {}} {gui::highlight_inst [$inst getName] $unit_group($unit)}
}

# macro names at their centres
foreach inst $macros {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  gui::add_label $x $y [lindex [split [$inst getName] .] 0] center white 12
}

# legend east of the die, with the cells of each unit
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set legend_x [expr {$width + 4}]
set step [expr {$height / 28}]
set y [expr {$height - $step}]
foreach unit $units {
  gui::add_label $legend_x $y "$unit $unit_cells($unit)" "left center" $unit_colour($unit) 12
  set y [expr {$y - $step}]
}
if {[llength $others] > 0} {
  gui::add_label $legend_x $y "other [llength $others]:" "left center" white 12
  set y [expr {$y - $step}]
  dict for {reason count} $other_reasons {
    gui::add_label $legend_x $y "  $count $reason" "left center" white 12
    set y [expr {$y - $step}]
  }
}
set y [expr {$y - $step}]
gui::add_label $legend_x $y "M8 straps" "left center" #8050d0 12
set y [expr {$y - $step}]
gui::add_label $legend_x $y "M9 straps" "left center" #7d9631 12

# about 700 pixels tall
set area [list 0 0 [expr {$width + 58}] $height]
save_image -area $area -resolution [expr {$height / 700.0}] $::env(FLOW_IMAGE)
exit
