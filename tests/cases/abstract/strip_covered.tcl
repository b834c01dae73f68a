# expected: M7 covers part of the reserved tracks
# one of the flow's own obstructions on a reserved track left in
set x [lindex $m7_tracks [expr {$reserved_phase + 50 * $reserved_every}]]
odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
