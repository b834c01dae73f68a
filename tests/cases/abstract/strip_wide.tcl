# expected: M7 is open outside the reserved tracks
# the M7 cover east of one reserved track cut back by 0.016 um, so that its strip is too wide
set x [lindex $m7_tracks [expr {$reserved_phase + 50 * $reserved_every}]]
set edge [expr {$x + [$m7 getWidth] / 2 + [$m7 getSpacing]}]
set found 0
foreach obstruction $cover {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box xMin] == $edge} {
    lassign [list [$box xMax] [$box yMin] [$box yMax]] right bottom top
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $m7 [expr {$edge + 16}] $bottom $right $top
    incr found
  }
}
if {$found != 1} {
  error "strip_wide: found $found M7 obstructions starting at $edge"
}
