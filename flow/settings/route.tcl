# layers; the clock keeps to the low-resistance upper layers
set signal_route_layers M2-M7
set clock_route_layers M4-M7

# Share of each layer's tracks held back in global routing. M2 and M3 carry the cells'
# pin access. M7 has a third of its tracks already taken by the reserved obstructions.
set layer_adjustments {M2 0.35 M3 0.25 M4 0.2 M5 0.2 M6 0.2 M7 0.1}
set congestion_iterations 100

# detailed routing
set route_end_iteration 64
set antenna_diode ""
set antenna_iterations 3

# Fill, decap first where there is room. Each flavour needs its own, because the filler
# takes the threshold implant of the cells beside it.
set decap_cells {}
set filler_cells {}
foreach flavour {L SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# detailed route attempts of the repair stage, each after a pin without access point
set route_attempts 3
