# the die less the holes as rectangles, by a sweep in x over the hole edges
proc die_without {die holes} {
  set left [$die xMin]
  set bottom [$die yMin]
  set right [$die xMax]
  set top [$die yMax]
  set clipped {}
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    set x0 [expr {max($x0, $left)}]
    set y0 [expr {max($y0, $bottom)}]
    set x1 [expr {min($x1, $right)}]
    set y1 [expr {min($y1, $top)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  set clipped [lsort -integer -index 0 $clipped]
  set edges [list $left $right]
  foreach hole $clipped {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]

  set rects {}
  set next 0
  set active {}
  set spans_before {}
  set start $left
  foreach x0 [lrange $edges 0 end-1] {
    while {$next < [llength $clipped] && [lindex $clipped $next 0] <= $x0} {
      lappend active [lindex $clipped $next]
      incr next
    }
    set kept {}
    set taken {}
    foreach hole $active {
      if {[lindex $hole 2] > $x0} {
        lappend kept $hole
        lappend taken [list [lindex $hole 1] [lindex $hole 3]]
      }
    }
    set active $kept

    # free spans in y between the holes of this slab
    set spans {}
    set y $bottom
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend spans [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} {
      lappend spans [list $y $top]
    }

    if {$spans ne $spans_before} {
      foreach span $spans_before {
        lappend rects [list $start [lindex $span 0] $x0 [lindex $span 1]]
      }
      set spans_before $spans
      set start $x0
    }
  }
  foreach span $spans_before {
    lappend rects [list $start [lindex $span 0] $right [lindex $span 1]]
  }
  return $rects
}

# Every signal layer is obstructed but for the block's pins on it, and the reserved layer also but
# for a strip at each reserved track of the wire width plus the minimum spacing on each side, which
# ends at the edge of the block's wires on the neighbouring tracks. The flow's own obstructions on
# the reserved tracks are taken out first. Only the session's copy of the database changes.
proc abstract_cover {block signal_layers reserved_layer reserved_every reserved_phase} {
  set tech [[$block getDataBase] getTech]
  set die [$block getDieArea]

  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "abstract: $removed $reserved_layer obstructions of the flow taken out"

  set created {}
  foreach name $signal_layers {
    set layer [$tech findLayer $name]
    set holes {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $name} {
            lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set pins [llength $holes]
    set strips 0
    if {$name eq $reserved_layer} {
      set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
      set tracks [[$block findTrackGrid $layer] getGridX]
      for {set index $reserved_phase} {$index < [llength $tracks]} {incr index $reserved_every} {
        set x [lindex $tracks $index]
        lappend holes [list [expr {$x - $clearance}] [$die yMin] [expr {$x + $clearance}] [$die yMax]]
        incr strips
      }
    }
    set rects [die_without $die $holes]
    foreach rect $rects {
      lappend created [odb::dbObstruction_create $block $layer {*}$rect]
    }
    puts "abstract: $name covered by [llength $rects] obstructions, open at $pins pin shapes and $strips reserved tracks"
  }
  return $created
}

# A router reads the merged cover as wide metal and keeps the wide-metal spacing from it, which
# leaves no room on a reserved track. The reserved layer's cover is therefore marked with the wire
# width, since only the block's minimum-width wires stand beside each strip.
proc write_abstract {block path reserved_layer} {
  write_abstract_lef -bloat_factor 0 $path
  set layer [[[$block getDataBase] getTech] findLayer $reserved_layer]
  set width [format %.3f [expr {double([$layer getWidth]) / [$block getDbUnitsPerMicron]}]]
  set handle [open $path]
  set text [read $handle]
  close $handle
  set marked [regsub "\n  OBS\n(.*?\n)    LAYER $reserved_layer ;\n" $text \
    "\n  OBS\n\\1    LAYER $reserved_layer DESIGNRULEWIDTH $width ;\n" text]
  if {$marked != 1} {
    error "abstract: no $reserved_layer cover in the OBS of $path"
  }
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  puts "abstract: $reserved_layer cover marked with DESIGNRULEWIDTH $width"
}
