# one corner a session
if {![info exists ::env(FLOW_CORNERS)] || [llength $::env(FLOW_CORNERS)] != 1} {
  error "clock_summary: FLOW_CORNERS must name exactly one corner"
}
set corner $::env(FLOW_CORNERS)
set spef $::env(FLOW_OUT)/6_final_$corner.spef
if {$::env(FLOW_PARASITICS) eq "extracted" && ![file exists $spef]} {
  error "clock_summary: no parasitics for corner $corner, $spef is missing"
}

source [file dirname [file normalize [info script]]]/load_corners.tcl
source $flow_dir/settings/cts.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
if {[info exists ::env(FLOW_SDC)]} {
  set sdc $::env(FLOW_SDC)
}
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer

# parasitics ahead of the SDC, whose port budgets choose their reference register from them
switch $::env(FLOW_PARASITICS) {
  placement {
    read_sdc [flow_sdc_ideal $sdc]
    estimate_parasitics -placement
    read_sdc $sdc
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  extracted {
    read_spef $spef
    read_sdc $sdc
    read_spef $spef
    set parasitics $spef
  }
  default {
    error "clock_summary: FLOW_PARASITICS is placement or extracted, not $::env(FLOW_PARASITICS)"
  }
}

# A register is behind a clock gate when an ICG drives its clock through buffers and
# inverters alone. Any other cell in the clock path leaves the question open, so it stops the run.
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {lappend inputs $pin}
    }
    if {[llength $inputs] != 1} {
      error "clock_summary: [$inst getName] ([[$inst getMaster] getName]) on the clock of [[$iterm getInst] getName] is neither a buffer nor a clock gate"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
      error "clock_summary: no clock arrival at [get_full_name $pin]"
    }
    lappend times $time
  }
  return $times
}

proc row {clock sinks times} {
  if {![llength $times]} {
    return [format "%-9s %-19s %6d %8s %8s %8s %8s" $clock $sinks 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%-9s %-19s %6d %8.1f %8.1f %8.1f %8.1f" $clock $sinks [llength $times] $low $mean $high [expr {$high - $low}]]
}

# insertion delay by clock
set lines {}
set skew {}
lappend lines "clock summary of $::env(FLOW_INPUT) at $corner, parasitics from $parasitics"
lappend lines "late arrival of the rising clock edge at each sink, ps"
lappend lines ""
lappend lines [format "%-9s %-19s %6s %8s %8s %8s %8s" clock sinks pins min mean max max-min]
foreach clock {clk_core clk_reg} {
  set registers {}
  set ungated {}
  set gated {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $pin
      continue
    }
    lappend registers $pin
    if {[behind_gate [$inst findITerm [get_property $pin lib_pin_name]]]} {
      lappend gated $pin
    } else {
      lappend ungated $pin
    }
  }
  if {![llength $registers]} {
    error "clock_summary: $clock reaches no register"
  }
  set times [arrivals $registers]
  dict set skew $clock [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  lappend lines [row $clock registers $times]
  lappend lines [row $clock "ungated registers" [arrivals $ungated]]
  lappend lines [row $clock "behind clock gates" [arrivals $gated]]
  lappend lines [row $clock "SRAM clock pins" [arrivals $macros]]
}
lappend lines ""
lappend lines [format "skew over the registers: clk_core %.1f ps, clk_reg %.1f ps" [dict get $skew clk_core] [dict get $skew clk_reg]]

# class bits of a hold buffer's output cone, 1 for an SRAM input, 2 for a scan input SI
# and 4 for any other register or clock gate input or an output port
set sequential {}
foreach inst [all_registers -cells] {
  dict set sequential [[sta::sta_to_db_inst $inst] getName] 1
}

proc reach {inst} {
  global reached sequential
  set name [$inst getName]
  if {[info exists reached($name)]} {
    return $reached($name)
  }
  set classes 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {set classes [expr {$classes | 4}]}
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set sink [$load getInst]
      set master [$sink getMaster]
      if {[$master isBlock]} {
        set classes [expr {$classes | 1}]
      } elseif {[dict exists $sequential [$sink getName]] || [string match ICG* [$master getName]]} {
        set classes [expr {$classes | ([[$load getMTerm] getName] eq "SI" ? 2 : 4)}]
      } else {
        set classes [expr {$classes | [reach $sink]}]
      }
    }
  }
  set reached($name) $classes
  return $classes
}

# repair_timing -hold names its buffers hold<N>
set buffers 0
set counts {1 0 2 0 4 0 0 0}
set mixed 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
    error "clock_summary: [$inst getName] is a $master, not a buffer"
  }
  incr buffers
  set classes [reach $inst]
  if {$classes & 1} {
    dict incr counts 1
  } elseif {$classes & 2} {
    dict incr counts 2
  } elseif {$classes & 4} {
    dict incr counts 4
  } else {
    dict incr counts 0
  }
  if {$classes ni {0 1 2 4}} {incr mixed}
}
if {!$buffers} {
  error "clock_summary: no instance named hold<N>, so the hold repair's buffers can't be counted"
}

lappend lines ""
lappend lines [format "%-52s %6d" "hold buffers (hold<N>)" $buffers]
lappend lines [format "%-52s %6d" "  on paths into SRAM inputs" [dict get $counts 1]]
lappend lines [format "%-52s %6d" "  on scan paths (reach an SI), no SRAM" [dict get $counts 2]]
lappend lines [format "%-52s %6d" "  on functional paths only" [dict get $counts 4]]
lappend lines [format "%-52s %6d" "  reaching no register, SRAM or output port" [dict get $counts 0]]
lappend lines [format "%-52s %6d" "  reaching more than one class, counted once above" $mixed]

# hold buffers whose own setup slack lies within 50 ps of the design's worst
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set near {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set slack [get_property [get_pins [$inst getName]/Y] slack_max]
  if {![string is double -strict $slack]} {
    error "clock_summary: no setup slack at [$inst getName]/Y"
  }
  if {$slack < $worst_setup + 50} {
    lappend near [format "%s %.1f" [$inst getName] $slack]
  }
}
lappend lines [format "%-52s %6d" "  within 50 ps of the worst setup slack ([format %.1f $worst_setup] ps)" [llength $near]]
foreach entry [lrange [lsort -real -index 1 $near] 0 19] {
  lappend lines "    $entry"
}

set handle [open $::env(FLOW_REPORT) w]
foreach line $lines {
  puts $handle $line
  puts $line
}
close $handle
