source [file dirname [file normalize [info script]]]/load.tcl

extract_corners $::env(ECO_SPEF)
