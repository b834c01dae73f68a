source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl

# The repair times extracted wires, except on the nets that it changes, which carry
# estimates from placement until they are routed, so it keeps a small margin on both checks.
set eco_setup_margin 10
set eco_hold_margin 5

# slew is repaired at the slow corner only, where the limits bind
set eco_slew_corner SS

# rounds of setup and hold repair, each judged on the extraction read again
set eco_repair_rounds 4

# every banned cell on top of the flow's own list
set eco_dont_use [concat $repair_dont_use [banned_cells]]

# detailed route runs again after a pin without access point, with that pin's nets unrouted
set eco_route_attempts 3
