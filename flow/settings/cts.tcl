set sdc constraints/fmi_func.sdc
set shift_sdc constraints/fmi_shift.sdc

# tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set signal_wire_layer M3
set clock_net_pattern {clknet_leaf_*_%s_regs}
# Leaves of at most 10 sinks within 30 um. The gated window-table branches, built without
# clustering at 13 sinks a leaf, reached 128 ps of clock slew at TT after routing.
set leaf_sinks 10
set leaf_diameter 30
# a clock buffer farther than this from its loads' centroid moves there
set clock_buffer_distance 15

# Each SRAM clock pin gets a BUFx12 just outside the macro's 2.16 um keep-out. It climbs the tree
# while hold at the SRAM's inputs is short of 12 ps, as long as their setup slack
# (placement parasitics, before repair) stays above the floor, which covers the routed repair's
# setup margin and the rise from estimate to extraction.
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_buffer_gap 3.7
set macro_hold_target 12
set macro_setup_floor 80

# gated branches and leaves of the free tree within this of the ungated mean are left
set balance_passes 3
set balance_tolerance 8
set balance_delay_cell BUFx2_ASAP7_75t_L
set balance_delay_step 20

# clk_reg's tree delayed to clk_core's mean arrival at the slow corner, in steps of one buffer
set delayed_clock clk_reg
set reference_clock clk_core
set delay_buffer BUFx12_ASAP7_75t_L
set delay_buffer_step 22
set delay_buffer_limit 20

# port registers more than 30 ps from the mean arrival are counted
set port_skew_target 30

# repair after the tree: SLVT for logic only, never in flops, latches or clock gates
set repair_dont_use {*xp33_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
# slew and capacitance kept 20% inside the limits, which extraction after routing ate into
set slew_margin 20
set cap_margin 20
# Hold repair before routing keeps the setup margin too, so that it puts no buffer on a path that
# setup repair must then win back: release 1.0's worst setup path at SS carried two hold buffers
# (81 and 69 ps) from the tree stage's repair.
set setup_margin 25
# Hold is repaired to 5 ps on the estimates as on the routed extraction. At 12 ps, the tree stage
# of run 016 put 3,588 hold buffers in and left setup at -101.5 ps at SS; at 5 ps, 2,626 and -22.5 ps.
# What the extraction finds short the routed repair mends, on its own parasitics.
set hold_margin 5
set hold_buffer_percent 25

# Repair on the routed database's extracted parasitics. The setup margin covers the later rule
# release, whose 12% more wire capacitance on M1 to M7 cost run 009 54.9 ps at SS.
set route_setup_margin 55
set route_hold_margin 5
