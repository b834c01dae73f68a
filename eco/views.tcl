source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/floorplan.tcl
set block [ord::get_db_block]
set corner [lindex $corners 0]
set views $eco/views
file mkdir $views

# write_timing_model counts the clock port's driving cell into every arc, so the view is
# written from a run-time copy of the SDC without set_driving_cell
set handle [open $sdc]
set text [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $eco/views_func_$corner.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $text
close $handle

# parasitics ahead of the SDC, whose port budgets choose their reference register from them
set ::clock_tree_built 1
read_spef -corner $corner [file rootname $::env(ECO_INPUT)]_$corner.spef
read_sdc $view_sdc
read_spef -corner $corner [file rootname $::env(ECO_INPUT)]_$corner.spef
write_timing_model -scene $corner -library_name fmi_$corner -cell_name fmi $views/fmi_$corner.lib

if {$corner ne "SS"} {
  exit
}

# abstract, open at the pins and the reserved M7 tracks alone
source $flow_dir/abstract.tcl
abstract_cover $block $signal_layers $reserved_layer $reserved_every $reserved_phase
# The block's shapes go in unbloated, because a bloated M7 wire beside a reserved track covers part
# of its strip. On M1 to M7 they add to the cover only where they reach into a pin.
write_abstract $block $views/fmi.lef $reserved_layer
