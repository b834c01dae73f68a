source [file dirname [file normalize [info script]]]/load_corners.tcl
source $flow_dir/settings/route.tcl
set block [ord::get_db_block]

global_connect
check_placement -verbose

# the database and the DEF before extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def

# netlist without taps, decap and filler
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v

# the LEF files that the GDS merge reads with the DEF
set handle [open $out/6_final.lefs w]
puts $handle [join [concat [list $tech_lef] [cell_lefs {L SL}] [macro_lefs]] \n]
close $handle

# ASAP7 ships one set of extraction rules, so every corner takes the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $out/6_final_$corner.spef
}

# routing figures
set drc_count 0
set drc_report $out/[file rootname $::env(FLOW_INPUT)]_drc.rpt
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set drc_count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
puts "final: $drc_count router violations left in [file tail $drc_report]"
check_antennas
