source [file dirname [file normalize [info script]]]/load_corners.tcl
source $flow_dir/settings/route.tcl

# Decap goes in before routing because its M1 obstructions must be seen by the router.
# Single sites left between cells take plain filler.
filler_placement [concat $decap_cells $filler_cells]
check_placement -verbose
global_connect

set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
detailed_route -droute_end_iter $route_end_iteration -verbose 1 \
  -output_drc $out/5_2_route_drc.rpt -output_maze $out/5_2_route_maze.log

# ASAP7's technology LEF has no antenna rules and the kit has no diode cell, so the
# check below reports nothing to repair.
check_antennas -report_file $out/5_2_route_antenna.rpt
write_db $out/5_2_route.odb
