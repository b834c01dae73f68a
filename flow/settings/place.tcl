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

# The reverse decoder's first stage compares the received BI line with the reverse decode fields
# of all 16 windows. Placed freely, the window table sat in the south-east and the compares between
# it and the channel below the north band, so the stage missed by 52 ps at placement. Those fields
# and the stage's registers are seeded in rows beside the receive path and held while the rest is
# placed, which gave +28.6 ps.
set seed_pattern {^u_window_table\.window\\\[\d+\\\]\.active_(dpa_base|span|delta|span_valid)|^u_snoop\.u_reverse_decoder\.group_window}
set seed_origin {112.0 100.0}
set seed_pitch {2.0 0.54}
set seed_per_row 18
