# a small block on the design's grids, pin layers and reservation, with wires beside the reserved
# tracks and into the pins, and supply straps on M7, M8 and M9
set cases_dir [file dirname [file normalize [info script]]]
set root [file dirname [file dirname [file dirname $cases_dir]]]
source $root/flow/platform.tcl
source $root/flow/settings/common.tcl
source $root/flow/settings/floorplan.tcl
source $root/flow/abstract.tcl
set out $::env(ABSTRACT_CASE_OUT)
file mkdir $out

read_lef $tech_lef
read_lef [cell_lefs L]
read_verilog $cases_dir/block.v
link_design abstract_block

# The die is on the design's die grid, and its width leaves the last reserved M7 track 0.032 um
# from the east edge, as the design's does, so that the strip there is cut by the die.
initialize_floorplan -site asap7sc7p5t -die_area {0 0 21.168 26.460} -core_area {1.08 1.08 20.088 25.380}
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}]

# pins
set places [list \
  west_m4 west [lindex $west_layers 0] 5.0 \
  west_m6 west [lindex $west_layers 1] 7.0 \
  east_m4 east [lindex $east_layers 0] 5.0 \
  east_m6 east [lindex $east_layers 1] 7.0 \
  south_m5 south [lindex $south_layers 0] 10.0]
foreach {name edge layer along} $places {
  set width [expr {double([[$tech findLayer $layer] getWidth]) / [$block getDbUnitsPerMicron]}]
  switch $edge {
    west {set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $width]}
    east {set location [list [expr {$die_width - $pin_depth / 2}] $along]; set size [list $pin_depth $width]}
    south {set location [list $along [expr {$pin_depth / 2}]]; set size [list $width $pin_depth]}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
}

# cells
foreach {name x y} {u_nand 2160 4860 u_inv 4320 4860 u_buf 10044 1620} {
  set inst [$block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# signal wires from the pins, two of them up to M7 on either side of a reserved track
proc pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc route {net_name layer_name points args} {
  set tech [ord::get_db_tech]
  set net [[ord::get_db_block] findNet $net_name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::new_dbWireEncoder]
  $encoder append $wire
  $encoder newPath [$tech findLayer $layer_name] ROUTED
  foreach {x y} $points {
    $encoder addPoint $x $y
  }
  foreach {via x y} $args {
    $encoder addTechVia [$tech findVia $via]
    $encoder addPoint $x $y
  }
  $encoder end
}

set m7 [$tech findLayer $reserved_layer]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
lassign [pin_centre west_m4] x y
route west_m4 M4 [list $x $y 3000 $y]
lassign [pin_centre west_m6] x y
route west_m6 M6 [list $x $y 1500 $y [lindex $m7_tracks 31] $y] VIA67 [lindex $m7_tracks 31] 20000
lassign [pin_centre east_m4] x y
route east_m4 M4 [list $x $y 17000 $y]
lassign [pin_centre east_m6] x y
route east_m6 M6 [list $x $y [lindex $m7_tracks 293] $y] VIA67 [lindex $m7_tracks 293] 3000
lassign [pin_centre south_m5] x y
route south_m5 M5 [list $x $y $x 3000]
route west M3 {1521 6000 1521 9000}

# supply straps, and the supply pin on M9
set vdd [odb::dbNet_create $block VDD]
$vdd setSpecial
$vdd setSigType POWER
set swire [odb::dbSWire_create $vdd ROUTED]
set strap_x [lindex $m7_tracks 40]
odb::dbSBox_create $swire $m7 [expr {$strap_x - 16}] 1080 [expr {$strap_x + 16}] 25380 STRIPE
odb::dbSBox_create $swire [$tech findLayer M8] 1080 10000 20088 11600 STRIPE
odb::dbSBox_create $swire [$tech findLayer M9] 8000 1080 9600 25380 STRIPE
set vdd_pin [odb::dbBTerm_create $vdd VDD]
$vdd_pin setSigType POWER
$vdd_pin setIoType INOUT
set vdd_bpin [odb::dbBPin_create $vdd_pin]
odb::dbBox_create $vdd_bpin [$tech findLayer M9] 8000 1080 9600 25380
$vdd_bpin setPlacementStatus FIRM

# the flow's obstructions on the reserved tracks, as the power grid step makes them
set half [expr {[$m7 getWidth] / 2}]
for {set index $reserved_phase} {$index < [llength $m7_tracks]} {incr index $reserved_every} {
  set x [lindex $m7_tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
}

set cover [abstract_cover $block $signal_layers $reserved_layer $reserved_every $reserved_phase]

# a bad case edits the block here, or the written text in edit_text
set name good
if {[info exists ::env(ABSTRACT_CASE)] && $::env(ABSTRACT_CASE) ne ""} {
  set name [file rootname [file tail $::env(ABSTRACT_CASE)]]
  source $::env(ABSTRACT_CASE)
}
set lef $out/$name.lef
write_abstract $block $lef $reserved_layer
if {[llength [info procs edit_text]]} {
  set handle [open $lef]
  set text [edit_text [read $handle]]
  close $handle
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
}
puts "block: $lef written"
