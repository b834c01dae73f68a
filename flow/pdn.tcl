set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/settings/common.tcl
source $flow_dir/settings/floorplan.tcl
set out $::env(FLOW_OUT)
set_thread_count $threads

read_db $out/2_2_outline.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 pairs sit on the two unreserved tracks between reserved ones.
# Strap offsets count to the strap's centre line.
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set core_left [[$block getCoreArea] xMin]
set dbu [$block getDbUnitsPerMicron]
set half [expr {[$m7 getWidth] / 2}]
for {set index 0} {$index < [llength $m7_tracks]} {incr index} {
  set x [lindex $m7_tracks $index]
  if {($index - $reserved_phase) % $reserved_every == 1 && $x - $half >= $core_left} {
    set m7_offset [expr {double($x - $core_left) / $dbu}]
    set m7_spacing [expr {double([lindex $m7_tracks [expr {$index + 1}]] - $x - 2 * $half) / $dbu}]
    break
  }
}

# Strap pairs are centred in the core, so that no edge is left a pitch away from its
# last strap. The offset counts to the first strap's centre line.
proc centred_offset {extent width spacing pitch} {
  set span [expr {2 * $width + $spacing}]
  set pairs [expr {int(floor(($extent - $span) / $pitch)) + 1}]
  return [format %.3f [expr {($extent - ($pairs - 1) * $pitch - $span) / 2 + $width / 2}]]
}
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set m5_offset [centred_offset $core_width $m5_width $m5_spacing $m5_pitch]
set m6_offset [centred_offset $core_height $m6_width $m6_spacing $m6_pitch]
set m9_offset [centred_offset $core_width $m9_width $m9_spacing $m9_pitch]

# M8 pairs lie over the M6 pairs, so the M7 straps join them without running along
set m8_offset $m6_offset

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -starts_with POWER -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -starts_with POWER -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -starts_with POWER -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -starts_with POWER -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -starts_with POWER -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default M6 to M7 via arrays break the cut spacing rule, and so do the M8 to M9 ones
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
# The default V7 array fills the M8 strap's full height, so at an M7 strap that ends on the
# lowest M8 strap its last cut has 4 nm of M7 past it, against the 11 nm of V7.M7.EN.1.
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros take the core's M5 straps on their M4 pins
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# The reserved tracks are blocked after the grid is built, because pdngen keeps a wider
# clearance from obstructions than the spacing rule asks and drops the straps beside them.
set reserved 0
for {set index $reserved_phase} {$index < [llength $m7_tracks]} {incr index $reserved_every} {
  set x [lindex $m7_tracks $index]
  set die [$block getDieArea]
  odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
  incr reserved
}
puts "pdn: $reserved of [llength $m7_tracks] $reserved_layer tracks reserved"

# M8 and M9 come without resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/2_floorplan.odb
