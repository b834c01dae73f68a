set design_top fmi

# flops and clock buffers take the first flavour
set synth_vt L
set abc_delay_ps 1111
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# DFFHQx4 has no scan twin, so flops map to DFFHQN, whose twin is SDFH.
# The kit update bans every xp33 cell, so none is used from the start.
# Scan flops and clock gates are placed by their own steps, and the HB delay cells are kept for hold repair.
set dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *xp33_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* HB*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*}

# one gate replaces eight enable muxes at least
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_pins ENA:CLK:GCLK
set clock_gate_test_pin SE
set clock_gate_min_flops 8

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set feedthrough_buffer {BUFx2_ASAP7_75t_L A Y}
