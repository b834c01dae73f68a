# Decap that the routed repair took out with the filler goes back where its place is still free.
# The wires around such a place were routed with the decap there, and the nets that the repair
# changes are routed again with it in place, so no M1 wire runs over it.
proc decap_places {block decap_cells} {
  set places {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $decap_cells [$master getName]] < 0} continue
    set box [$inst getBBox]
    lappend places [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
      [$box xMin] [$box yMin] [$box xMax]]
  }
  return $places
}

proc restore_decaps {block places} {
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      dict lappend rows $y [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y cells} $rows {
    dict set rows $y [lsort -integer -index 0 $cells]
  }

  set db [ord::get_db]
  set restored 0
  set taken 0
  foreach place $places {
    lassign $place name master x y orient left bottom right
    set free 1
    if {[dict exists $rows $bottom]} {
      foreach cell [dict get $rows $bottom] {
        lassign $cell start end
        if {$start >= $right} break
        if {$end > $left} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      incr taken
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  return [list $restored $taken]
}
