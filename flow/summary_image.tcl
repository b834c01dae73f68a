read_db $::env(FLOW_OUT)/$::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells, macros and the M8 and M9 straps, without signal routing
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Labels" visible true

# One highlight group a unit. The GUI draws groups 0 to 7 in green, yellow, cyan, magenta,
# red, dark green, dark magenta and blue, so the weak colours go to the small units.
set units {u_window_table u_read_tags u_host_if u_snoop u_unpacker u_packer u_write_tags u_reg_port}
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #00a000 #c040c0 #6080ff}
set counts {}
set group 0
foreach unit $units {
  lappend counts [select -type Inst -name "$unit.*" -highlight $group]
  incr group
}

# macro names at their centres
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  gui::add_label $x $y [lindex [split [$inst getName] .] 0] center white 12
}

# legend east of the die, with the cells of each unit
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {incr cells}
}
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set legend_x [expr {$width + 4}]
set step [expr {$height / 28}]
set y [expr {$height - $step}]
foreach unit $units colour $colours count $counts {
  gui::add_label $legend_x $y "$unit $count" "left center" $colour 12
  set y [expr {$y - $step}]
}
set named [tcl::mathop::+ {*}$counts]
gui::add_label $legend_x $y "other cells [expr {$cells - $named}]" "left center" white 12
set y [expr {$y - $step}]
gui::add_label $legend_x $y "mostly with no unit" "left center" white 12
set y [expr {$y - $step}]
gui::add_label $legend_x $y "in their names" "left center" white 12
set y [expr {$y - 2 * $step}]
gui::add_label $legend_x $y "M8 straps" "left center" #8050d0 12
set y [expr {$y - $step}]
gui::add_label $legend_x $y "M9 straps" "left center" #7d9631 12

# about 700 pixels tall
set area [list 0 0 [expr {$width + 58}] $height]
save_image -area $area -resolution [expr {$height / 700.0}] $::env(FLOW_IMAGE)
exit
