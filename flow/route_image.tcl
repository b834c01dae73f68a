read_db $::env(FLOW_OUT)/$::env(FLOW_INPUT)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The global route shows its congestion. The database keeps the guides but not the
# router's grid, so the picture comes from a fresh global route with the stage's settings.
if {[string match 5_1_* $::env(FLOW_INPUT)]} {
  source [file dirname [file normalize [info script]]]/settings/route.tcl
  set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $congestion_iterations
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
} else {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -resolution [expr {[lindex $area 3] / 1000.0}] $::env(FLOW_IMAGE)
exit
