source [file dirname [file normalize [info script]]]/load.tcl
source $eco_dir/settings.tcl
set block [ord::get_db_block]
set stage [file rootname $::env(ECO_OUTPUT)]

global_connect
check_placement -verbose

# the database and the DEF before extraction, which drops the router's patches
write_db $::env(ECO_OUTPUT)
write_def $stage.def

# netlist without taps, decap and filler
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stage.v

# the LEF files that the GDS merge reads with the DEF
set handle [open $stage.lefs w]
puts $handle [join [concat [list $tech_lef] [cell_lefs {L SL}] [macro_lefs]] \n]
close $handle

extract_corners $stage
check_antennas
