set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/settings/common.tcl
set out $::env(FLOW_OUT)
set_thread_count $threads

# FAx1 times its sum from its own carry output, which the reader warns about and skips
suppress_message STA 1212

# slow corner, standard cells ahead of the macros so that the session takes their units (ps, fF)
foreach lib [concat [cell_libs L SS] [cell_libs SL SS] [macro_libs]] {
  read_liberty $lib
}
read_db $out/$::env(FLOW_INPUT)

source $platform_dir/setRC.tcl
# M8 and M9 come without resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
