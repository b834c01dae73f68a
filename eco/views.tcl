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
set view_sdc $eco/views_func.sdc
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

# The abstract leaves the reserved M7 tracks open, so the flow's own obstructions on
# them are taken out in this session before it is written.
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "views: $removed $reserved_layer obstructions left out of the abstract"
# Shapes go in unbloated, because a bloated M7 wire beside a reserved track covers part of it.
write_abstract_lef -bloat_factor 0 $views/fmi.lef
