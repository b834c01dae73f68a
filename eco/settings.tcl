source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl

# The repair times extracted wires, except on the nets that it changes, which carry
# estimates from placement until they are routed, so it keeps a small margin on both checks.
set eco_setup_margin 10
set eco_hold_margin 5

# slew is repaired at the slow corner only, where the limits bind
set eco_slew_corner SS

# Clock fixes at the slow corner: register clock pins over 55 ps of slew get a buffer where they
# are farther than 15 um from their driver (sign-off's limit is 60 ps at the typical corner, which
# read 6.5 ps below the slow corner on run 014), and port registers are brought within 40 ps of
# the mean arrival (sign-off's limit 55.6 ps) by SLVT clock buffers over subtrees whose port
# registers all arrive more than 30 ps late; the same limits as the frozen routed repair.
set eco_clock_corner SS
set eco_clock_slew 55
set eco_clock_buffer BUFx4_ASAP7_75t_L
set eco_clock_radius 15
set eco_clock_port_target 40
set eco_clock_port_floor 30
set eco_clock_rounds 3

# rounds of setup and hold repair, each judged on the extraction read again
set eco_repair_rounds 4

# every banned cell on top of the flow's own list
set eco_dont_use [concat $repair_dont_use [banned_cells]]

# detailed route runs again after a pin without access point, with that pin's nets unrouted
set eco_route_attempts 6
