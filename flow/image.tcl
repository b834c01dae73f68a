read_db $::env(FLOW_OUT)/$::env(FLOW_INPUT)

# cells and macros without the grid and the reserved tracks
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# the read tags and the snoop engine in colour
select -type Inst -name "u_read_tags.*" -highlight 0
select -type Inst -name "u_snoop.*" -highlight 1
select -type Inst -name "u_host_if.*" -highlight 2

# the whole die, about 1000 pixels tall
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -resolution [expr {[lindex $area 3] / 1000.0}] $::env(FLOW_IMAGE)
exit
