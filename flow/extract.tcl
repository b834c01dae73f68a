source [file dirname [file normalize [info script]]]/load_corners.tcl

# Extraction changes the wires that it reads, so it runs in a session of its own that
# writes only the SPEF. ASAP7 ships one set of rules, so both corners take the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$::env(FLOW_SPEF)
