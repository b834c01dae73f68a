# Setup repair by threshold flavour alone, on a routed database.
#
# ASAP7's flavours of a cell (_L, _SL) share one layout: the same outline and the same pin shapes.
# A swap between them therefore keeps every routed wire valid and the extraction with it, so the
# repair is judged on the routed parasitics and nothing is routed again. Every other repair on a
# routed database here changes pins and routes the whole block again inside the guides
# (flow/reroute.tcl), which moves the worst setup path by several ps either way: run 018's
# kit-update ECO read +10.2 ps at SS on its estimate after repair and -5.2 ps once routed.
#
# The caller has loaded the extraction and the SDC, set the parasitics' source to placement (so
# that a swapped cell's nets are estimated during the repair) and set dont_use and dont_touch.
#   block    the database block
#   margin   setup slack sought at every loaded corner, in ps
#   rounds   repair rounds, each judged on the extraction read again
#   restore  a command, run at global level, that reads the extraction again
#   log      an open channel for the rounds and the swaps
# Returns the swapped cells as {name old_master new_master} lists. A change that is not a swap
# between flavours of one layout (a cell added, removed or resized) is an error.
#
# The repair's own swaps take the wires off the swapped cells' nets (run 018's frozen trim: 34 nets
# without wires after 9 swaps), while a plain master swap in the database keeps them. So the session
# that repairs only chooses the swaps and writes them out (vt_trim_write), and a fresh session on the
# routed database makes them with dbInst swapMaster (vt_trim_apply) and writes the trimmed database.
#
# A faster flavour takes hold slack from every path through the cell, and the repair does not look
# at hold. Run 018's ECO trim, unguarded, took hold at FF from +3.2 to -3.8 ps with 9 swaps. So a
# session at FF first names the cells with less than the guard's hold slack on a path through them
# (vt_trim_hold_guard), and the trim at SS leaves those cells alone.

proc vt_trim_worst {side} {
  global corners
  set worst 1.0
  foreach corner $corners {
    set worst [expr {min($worst, [sta::worst_slack_scene $corner $side])}]
  }
  return [expr {$worst * 1e12}]
}

proc vt_trim_base {name} {
  if {![regsub {_ASAP7_75t_(R|L|SL)$} $name {} base]} {
    error "vt_trim: $name names no ASAP7 flavour"
  }
  return $base
}

proc vt_trim_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    lappend pins [$mterm getName] [lsort $boxes]
  }
  return [lsort -stride 2 -index 0 $pins]
}

proc vt_trim {block margin rounds restore log} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  puts $log [format "before: setup worst %.1f ps, hold worst %.1f ps, margin sought %.1f ps" \
    [vt_trim_worst max] [vt_trim_worst min] $margin]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[vt_trim_worst max] >= $margin} break
    repair_timing -setup -setup_margin $margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -skip_size_down -verbose
    uplevel #0 $restore
    puts $log [format "round %d: setup worst %.1f ps, hold worst %.1f ps" $round [vt_trim_worst max] [vt_trim_worst min]]
  }

  set swapped {}
  set count 0
  foreach inst [$block getInsts] {
    incr count
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "vt_trim: the repair added cell $name"
    }
    set old [dict get $masters $name]
    set new [$inst getMaster]
    if {$old eq $new} continue
    if {[vt_trim_base [$old getName]] ne [vt_trim_base [$new getName]] || [$old getWidth] != [$new getWidth] \
        || [$old getHeight] != [$new getHeight] || [vt_trim_pins $old] ne [vt_trim_pins $new]} {
      error "vt_trim: $name went from [$old getName] to [$new getName], not a flavour of the same layout"
    }
    lappend swapped [list $name [$old getName] [$new getName]]
  }
  if {$count != [dict size $masters]} {
    error "vt_trim: the repair removed [expr {[dict size $masters] - $count}] cells"
  }
  puts $log "swapped [llength $swapped] cells"
  foreach swap $swapped {
    puts $log "  [join $swap { }]"
  }
  return $swapped
}

# Cells whose worst hold slack on a path through any of their pins, at the loaded corners, is below
# threshold ps, written one name a line to path; cells on the clock network are not counted (the
# trim leaves them alone). Returns the number of names written.
proc vt_trim_hold_guard {block threshold path} {
  set names {}
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set worst ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} continue
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF"} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    incr checked
    # get_property gives the slack in the session's time unit, ps here
    if {$worst ne "" && $worst < $threshold} {
      lappend names [$inst getName]
    }
  }
  set handle [open $path w]
  foreach name [lsort $names] {
    puts $handle $name
  }
  close $handle
  puts "vt_trim: $checked cells checked, [llength $names] with less than $threshold ps of hold on a path through them"
  return [llength $names]
}

proc vt_trim_read_guard {path} {
  if {![file isfile $path]} {
    error "vt_trim: hold guard $path is missing"
  }
  set handle [open $path]
  set names {}
  foreach line [split [read $handle] \n] {
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $handle
  return $names
}

# the swaps, one "name old_master new_master" a line
proc vt_trim_write {swapped path} {
  set handle [open $path w]
  foreach swap $swapped {
    puts $handle [join $swap " "]
  }
  close $handle
}

# Makes the swaps that path lists on the block as loaded, each only from the master that it names to
# a flavour of the same layout. Every net keeps its wires; a net that had wires and has none after
# is an error. Returns the number of swaps.
proc vt_trim_apply {block path} {
  if {![file isfile $path]} {
    error "vt_trim: swap list $path is missing"
  }
  set handle [open $path]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set routed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend routed $net
    }
  }
  set count 0
  foreach line $lines {
    if {$line eq ""} continue
    lassign $line name old_name new_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "vt_trim: $name is not in the database"
    }
    set old [$inst getMaster]
    if {[$old getName] ne $old_name} {
      error "vt_trim: $name is [$old getName], the swap list says $old_name"
    }
    set new [[ord::get_db] findMaster $new_name]
    if {$new eq "NULL"} {
      error "vt_trim: no master $new_name"
    }
    if {[vt_trim_base $old_name] ne [vt_trim_base $new_name] || [$old getWidth] != [$new getWidth]
        || [$old getHeight] != [$new getHeight] || [vt_trim_pins $old] ne [vt_trim_pins $new]} {
      error "vt_trim: $name from $old_name to $new_name is not a flavour of the same layout"
    }
    if {![$inst swapMaster $new]} {
      error "vt_trim: $name could not take $new_name"
    }
    incr count
  }
  foreach net $routed {
    if {[$net getWire] eq "NULL"} {
      error "vt_trim: net [$net getName] lost its wires in the swaps"
    }
  }
  puts "vt_trim: $count swaps made, [llength $routed] routed nets keep their wires"
  return $count
}
