# expected: M3 is open outside the reserved tracks
# the M3 cover in two pieces with 0.1 um between them
foreach obstruction $cover {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M3"} {
    odb::dbObstruction_destroy $obstruction
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set m3 [$tech findLayer M3]
odb::dbObstruction_create $block $m3 [$die xMin] [$die yMin] [expr {$middle - 50}] [$die yMax]
odb::dbObstruction_create $block $m3 [expr {$middle + 50}] [$die yMin] [$die xMax] [$die yMax]
