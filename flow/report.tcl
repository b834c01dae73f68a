source [file dirname [file normalize [info script]]]/load_corners.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/clock_report.tcl

# the flow's copy with scan_en free, or a committed SDC as sign-off reads it. The shift SDC holds
# scan_en at 1, and OpenSTA passes no clock edge through a clock gate whose test enable is held at
# 1, which leaves the gated registers untimed (run 010's shift report showed +31.7 ps of hold where
# sign-off, which times them, read -48.9): its report frees scan_en as the flow does.
set ::clock_tree_built 1
if {[info exists ::env(FLOW_SDC)] && [info exists ::env(FLOW_FREE_SCAN_EN)]} {
  set report_sdc [flow_sdc $::env(FLOW_SDC) report_[file rootname [file tail $::env(FLOW_SDC)]].sdc]
} elseif {[info exists ::env(FLOW_SDC)]} {
  set report_sdc $::env(FLOW_SDC)
} else {
  set report_sdc [flow_sdc $sdc report_func.sdc]
}
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer

# parasitics from the stage that wrote the database, ahead of the SDC and again after its loads
proc read_parasitics {} {
  global corners out
  switch $::env(FLOW_PARASITICS) {
    placement {
      estimate_parasitics -placement
    }
    extracted {
      foreach corner $corners {
        read_spef -corner $corner $out/6_final_$corner.spef
      }
    }
    routed {
      foreach corner $corners {
        read_spef -corner $corner $out/$::env(FLOW_SPEF)
      }
    }
    default {
      error "report: unknown parasitics $::env(FLOW_PARASITICS)"
    }
  }
}
if {$::env(FLOW_PARASITICS) eq "placement"} {
  read_sdc [flow_sdc_ideal $report_sdc]
}
read_parasitics
read_sdc $report_sdc
read_parasitics
clock_report $::env(FLOW_REPORT) $corners

set handle [open $::env(FLOW_REPORT) a]
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {incr slvt}
}
puts $handle "cells $cells (core class, no taps or fill), SLVT $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
# pins over Liberty's and the SDC's slew and capacitance limits, which sign-off judges as well
puts $handle "electrical slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] pins over their limits"
close $handle
report_design_area
