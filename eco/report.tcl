source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/clock_report.tcl

# a committed SDC as sign-off reads it, ahead of the parasitics as in the flow's reports; in shift
# mode with scan_en free, since OpenSTA passes no clock edge through a clock gate whose test enable
# is held at 1 and would leave the gated registers untimed, which sign-off times
# parasitics ahead of the SDC, whose port budgets choose their reference register from them, and
# again after its loads
set ::clock_tree_built 1
read_corners $::env(ECO_SPEF)
if {$::env(ECO_MODE) eq "shift"} {
  read_sdc [eco_sdc $::env(ECO_SDC) report_[file tail [file rootname $::env(ECO_REPORT)]].sdc]
} else {
  read_sdc $::env(ECO_SDC)
}
read_corners $::env(ECO_SPEF)
clock_report $::env(ECO_REPORT) $corners

set handle [open $::env(ECO_REPORT) a]
foreach line [slack_lines $::env(ECO_MODE)] {
  puts $handle $line
}
puts $handle "electrical $::env(ECO_MODE) slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
close $handle
