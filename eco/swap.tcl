source [file dirname [file normalize [info script]]]/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc libraries {} {
  set found {}
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

# Pins, output functions and timing arcs with their edges, which tell a rising from a
# falling flop and a latch from a flop where the functions alone are the same.
proc signature {cell} {
  set inputs {}
  set outputs {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    switch [get_property $port direction] {
      input {lappend inputs [$port bus_name]}
      output - tristate - bidirect {lappend outputs "[$port bus_name]=[$port function]"}
    }
  }
  $ports finish
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set edges {}
    foreach arc [$arc_set timing_arcs] {
      lappend edges [$arc from_edge_name]/[$arc to_edge_name]
    }
    lappend arcs "[[$arc_set from] bus_name]>[[$arc_set to] bus_name] [$arc_set role] [lsort $edges]"
  }
  return [list [lsort $inputs] [lsort $outputs] [lsort -unique $arcs]]
}

proc sequential {cell} {
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] in {setup hold}} {
      return 1
    }
  }
  return 0
}

# family, drive and threshold flavour from the kit's names, INVxp33_ASAP7_75t_L for one
proc name_parts {name} {
  if {![regexp {^(.*)x(\d*)(?:p(\d+))?([A-Za-z]*)_ASAP7_75t_([A-Z]+)$} $name -> base whole fraction suffix flavour]} {
    return [list $name 0.0 ""]
  }
  if {$whole eq ""} {
    set whole 0
  }
  set drive [expr {$whole + ($fraction eq "" ? 0.0 : double("0.$fraction"))}]
  return [list $base$suffix $drive $flavour]
}

proc find_cell {libs name} {
  foreach lib $libs {
    set cell [$lib find_liberty_cell $name]
    if {$cell ne "NULL" && $cell ne ""} {
      return $cell
    }
  }
  return ""
}

# same flavour first, then the nearest drive at or above the banned one, then the same
# family, the narrower cell and the name
proc compare_rank {a b} {
  foreach index {0 1 2 3 4} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference != 0} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return [string compare [lindex $a 5] [lindex $b 5]]
}

set banned {}
foreach name [banned_cells] {
  dict set banned $name 1
}

set found {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $banned $name]} {
    dict lappend found $name $inst
  }
}

# A banned cell is absent from the modified views, so its own function is read from the
# views that the frozen database was built with. Only the modified views offer a swap.
set kit_libraries [libraries]
set frozen_libraries {}
if {[dict size $found] > 0} {
  foreach lib [concat [cell_libs L SS] [cell_libs SL SS]] {
    read_liberty $lib
  }
  foreach lib [libraries] {
    if {$lib ni $kit_libraries} {
      lappend frozen_libraries $lib
    }
  }
}

# allowed cells of the modified views that the database can place
set allowed {}
foreach lib $kit_libraries {
  foreach cell [$lib find_liberty_cells_matching * 0 0] {
    set name [get_name $cell]
    if {[dict exists $banned $name] || [dict exists $allowed $name]} continue
    set master [$db findMaster $name]
    if {$master eq "NULL" || $master eq "" || [$master getType] ne "CORE"} continue
    dict set allowed $name [list $cell $master [signature $cell]]
  }
}

set swaps {}
set swapped_cells {}
set swapped_nets {}
set failures {}
dict for {name insts} $found {
  set cell [find_cell [concat $kit_libraries $frozen_libraries] $name]
  if {$cell eq ""} {
    lappend failures "$name has no Liberty view"
    continue
  }
  set old [[lindex $insts 0] getMaster]
  set wanted [signature $cell]
  lassign [name_parts $name] family drive flavour
  # SLVT is kept for logic only, so a banned SLVT flop, latch or clock gate goes to LVT
  set preferred $flavour
  if {$flavour eq "SL" && [sequential $cell]} {
    set preferred L
  }

  set ranked {}
  dict for {candidate entry} $allowed {
    lassign $entry candidate_cell master signature
    if {$signature ne $wanted} continue
    if {[[$master getSite] getName] ne [[$old getSite] getName]} continue
    if {[$master getHeight] != [$old getHeight]} continue
    lassign [name_parts $candidate] candidate_family candidate_drive candidate_flavour
    set below [expr {$candidate_drive < $drive}]
    lappend ranked [list \
      [expr {$candidate_flavour ne $preferred}] $below [expr {abs($candidate_drive - $drive)}] \
      [expr {$candidate_family ne $family}] [$master getWidth] $candidate $master]
  }
  if {[llength $ranked] == 0} {
    lappend failures "$name has no allowed cell of the same function, pins and site"
    continue
  }
  set best [lindex [lsort -command compare_rank $ranked] 0]
  lassign $best - - - - - replacement master
  foreach inst $insts {
    set shapes {}
    foreach iterm [$inst getITerms] {
      lappend shapes [pin_shape [$iterm getMTerm]]
    }
    if {![$inst swapMaster $master]} {
      lappend failures "[$inst getName] ($name) did not take $replacement"
      continue
    }
    dict incr swaps "$name $replacement"
    lappend swapped_cells [$inst getName]
    # nets on pins whose shapes differ are routed again after legalization
    foreach iterm [$inst getITerms] old_shape $shapes {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [pin_shape [$iterm getMTerm]] ne $old_shape} {
        lappend swapped_nets [$net getName]
      }
    }
  }
}

# what is left banned after the swaps
set left 0
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    incr left
  }
}

set handle [open $::env(ECO_REPORT) w]
set total 0
foreach pair [lsort [dict keys $swaps]] {
  set count [dict get $swaps $pair]
  puts $handle "swapped $pair $count"
  incr total $count
}
puts $handle "swapped total $total"
foreach failure $failures {
  puts $handle "failed $failure"
}
puts $handle "banned left $left"
close $handle
puts "swap: $total instances swapped, $left banned instances left"
foreach failure $failures {
  puts "swap: $failure"
}
if {[llength $failures] > 0 || $left > 0} {
  error "swap: $left instances of banned cells are left"
}
set stem [file rootname $::env(ECO_OUTPUT)]
write_names ${stem}_cells.txt $swapped_cells
write_names ${stem}_nets.txt $swapped_nets
write_db $::env(ECO_OUTPUT)
