source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/place.tcl

read_sdc $sdc
set_dont_use $place_dont_use
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer
estimate_parasitics -placement

# port buffers; inputs under case analysis need their own
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {double([$box xCenter]) / $dbu}]
  set y [expr {double([$box yCenter]) / $dbu + 2}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer -location [list $x $y] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Synthesis keeps one tie cell a polarity, whose net then spans the die (one TIELOx1 drove 17
# output port buffers up to 114 um away and broke the slew limit in run 010), and repair_design
# leaves tie nets alone: each load gets a tie cell of its own beside it.
set tie_cells {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H}
set tie_separation 0.5
foreach {cell pin} $tie_cells {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation $tie_separation [get_full_name [get_property $lib_cell library]]/$cell/$pin
}

repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $out/3_place.odb

# reports
estimate_parasitics -placement
set report $out/3_place_report.txt
report_worst_slack -max > $report
report_tns >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
