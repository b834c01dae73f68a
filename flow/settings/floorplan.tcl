# outline
set utilization 0.52
set aspect 1.25
set core_margin 1.08
set die_grid_x 0.432
set die_grid_y 0.54
# width and height in um, fixed at RTL freeze from the synthesized netlist of the frozen RTL
set frozen_die {152.496 190.620}

# macros
set macro_halo 2.16
set edge_clearance 14
set min_pin_channel 12
set read_column_x 24
set column_y 20
set column_channel 16
set north_macro_gap 14

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_depth 0.24
set west_layers {M4 M6}
set east_layers {M4 M6}
set south_layers {M5}

# the top level owns every third M7 track
set reserved_layer M7
set reserved_every 3
set reserved_phase 0

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
# The snoop queue and payload macros are 6 um across and draw their supply only where
# an M5 pair crosses their M4 pins, so the pairs stand 2.7 um apart.
set m5_pitch 2.7
set m6_width 0.288
set m6_spacing 2.112
set m6_pitch 10.8
set m7_width 0.032
set m7_pitch 5.376
set m8_width 1.6
set m8_spacing 0.8
set m8_pitch 10.8
set m9_width 1.6
set m9_spacing 0.8
set m9_pitch 21.6
