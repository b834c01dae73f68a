set sdc constraints/fmi_func.sdc
set shift_sdc constraints/fmi_shift.sdc

# tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set signal_wire_layer M3
set clock_net_pattern {clknet_leaf_*_%s_regs}
set macro_clock_buffer BUFx4_ASAP7_75t_L

# clk_reg's tree delayed to clk_core's mean arrival at the slow corner, in steps of one buffer
set delayed_clock clk_reg
set reference_clock clk_core
set delay_buffer BUFx12_ASAP7_75t_L
set delay_buffer_step 22
set delay_buffer_limit 20

# repair after the tree: SLVT for logic only, never in flops, latches or clock gates
set repair_dont_use {*xp33_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
# slew and capacitance kept 20% inside the limits, which extraction after routing ate into
set slew_margin 20
set cap_margin 20
set setup_margin 0
set hold_margin 12
set hold_buffer_percent 25
