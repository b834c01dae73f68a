source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/place.tcl

read_sdc $sdc
set_dont_use $place_dont_use
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer

# seeded registers, held while the rest is placed
set block [ord::get_db_block]
set seeded {}
foreach inst [$block getInsts] {
  if {[regexp $seed_pattern [$inst getName]]} {
    lappend seeded [list [$inst getName] $inst]
  }
}
lassign $seed_origin origin_x origin_y
lassign $seed_pitch pitch_x pitch_y
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach item [lsort -index 0 $seeded] {
  set x [expr {($origin_x + ($index % $seed_per_row) * $pitch_x) * $dbu}]
  set y [expr {($origin_y + ($index / $seed_per_row) * $pitch_y) * $dbu}]
  set inst [lindex $item 1]
  $inst setLocation [expr {int(round($x / $site_width)) * $site_width}] [expr {int(round($y / $row_height)) * $row_height}]
  $inst setPlacementStatus FIRM
  incr index
}
puts "global_place: $index registers seeded"

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
# the placer's own buffers need their supplies
global_connect
foreach item $seeded {
  [lindex $item 1] setPlacementStatus PLACED
}
write_db $out/3_1_global.odb
