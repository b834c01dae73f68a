source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/place.tcl

read_sdc $sdc
set_dont_use $place_dont_use
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
# the placer's own buffers need their supplies
global_connect
write_db $out/3_1_global.odb
