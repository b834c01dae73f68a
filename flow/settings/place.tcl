set sdc constraints/fmi_func.sdc
set shift_sdc constraints/fmi_shift.sdc

# SLVT waits for repair after the clock tree, and the kit update bans every xp33 cell
set place_dont_use {*xp33_ASAP7_75t_* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL}
set clock_wire_layer M5
set signal_wire_layer M3
set place_density 0.60
set port_buffer BUFx4f_ASAP7_75t_L

# the read tags and snoop engine, placed as one group
set group_pattern {^u_(read_tags|snoop)[./]}

set image_width 1400
