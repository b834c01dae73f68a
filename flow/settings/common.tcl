set threads 6
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}

set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set min_signal_layer M2
set max_signal_layer M7
