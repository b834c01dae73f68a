# the frozen database from the flow, or the ECO database (ECO_INPUT) on the kit update's views
if {[info exists ::env(ECO_INPUT)]} {
  source [file dirname [file dirname [file normalize [info script]]]]/eco/load.tcl
  set out $eco
} else {
  source [file dirname [file normalize [info script]]]/load_corners.tcl
}
source $flow_dir/settings/cts.tcl
if {[llength $corners] != 1} {
  error "view_sdc: FLOW_CORNERS or ECO_CORNERS must name exactly one corner"
}
set corner $corners
if {[info exists ::env(ECO_INPUT)]} {
  set spef [file rootname $::env(ECO_INPUT)]_$corner.spef
} else {
  set spef $out/6_final_SS.spef
}
set mode $::env(FLOW_MODE)
if {$mode ni {func shift}} {
  error "view_sdc: FLOW_MODE is func or shift, not $mode"
}
set committed [dict get [list func $sdc shift $shift_sdc] $mode]
set views $out/views
set work $out
if {[info exists ::env(FLOW_VIEW_CASE)]} {
  set views $out/view_cases
  set work $out/view_cases
}
file mkdir $views

# The committed SDC counts each port budget from a register clock pin near the mean arrival,
# through a procedure that only the sign-off machine has. A copy of its text takes each budget
# onto the clock edge instead: the reference time of the clock (max and min checks apart) is
# added to an input delay and taken from an output delay.
proc standalone_sdc {text references note} {
  set lines {}
  set expected [regsub {\nif \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n  (set_propagated_clock \[all_clocks\])\n\}\n} $text "\n\\1\n" text]
  set clocks {}
  foreach line [split $text "\n"] {
    if {$line eq "source /opt/signoff/sdc.tcl"} {
      incr expected
      lappend lines {*}[split $note "\n"]
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
      if {![dict exists $references $clock]} {
        error "view_sdc: no reference time for $clock"
      }
      incr expected
      dict set clocks $name $clock
    } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.+)$} $line -> command name side delay ports]} {
      if {![dict exists $clocks $name]} {
        error "view_sdc: \$$name is used before its at_mean_arrival line"
      }
      set clock [dict get $clocks $name]
      set reference [dict get $references $clock $side]
      set value [expr {$command eq "set_input_delay" ? $delay + $reference : $delay - $reference}]
      lappend lines "$command -clock $clock -$side [format %.1f $value] $ports"
    } else {
      lappend lines $line
    }
  }
  if {$expected != 4} {
    error "view_sdc: expected the propagated clocks, the sdc.tcl source line and two at_mean_arrival lines, found $expected of them"
  }
  set result [join $lines "\n"]
  foreach pattern [concat {clock_tree_built at_mean_arrival mean_clock_arrival sdc\.tcl /opt/signoff -reference_pin} [lmap name [dict keys $clocks] {format {\$%s\M} $name}]] {
    if {[regexp -line "^.*$pattern.*$" $result left]} {
      error "view_sdc: a line is left that needs the sign-off procedure or the flow: $left"
    }
  }
  return $result
}

proc write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# A set_load made after the parasitics may be timed wrongly until they are read again, so
# they are read after every SDC. The frozen database takes one extraction at every corner, as in views.tcl.
proc read_constraints {file} {
  global corner spef
  read_spef -corner $corner $spef
  read_sdc $file
  read_spef -corner $corner $spef
}

proc worst_slack {side args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "view_sdc: no constrained $side path [lindex $args 0] a port"
  }
  return $worst
}

# worst port slacks in ps
proc port_slacks {} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  return [dict create \
    input_setup [worst_slack max -from $inputs] \
    input_hold [worst_slack min -from $inputs] \
    output_setup [worst_slack max -to $outputs] \
    output_hold [worst_slack min -to $outputs]]
}

set handle [open $committed]
set text [read $handle]
close $handle
set clocks [lmap {line clock} [regexp -all -inline -line {^set \w+ \[at_mean_arrival (\w+)\]$} $text] {set clock}]
if {[llength $clocks] != 2} {
  error "view_sdc: $committed names [llength $clocks] clocks for its port budgets, not two"
}

# The arrivals depend on the mode's clocks, drivers and derates, so a first copy with the
# budgets on the bare clock edge is read to measure them.
set ::clock_tree_built 1
set edge {}
foreach clock $clocks {
  dict set edge $clock {max 0 min 0}
}
write_text $work/view_sdc_${mode}_${corner}_edge.sdc [standalone_sdc $text $edge "# budgets on the clock edge"]
read_constraints $work/view_sdc_${mode}_${corner}_edge.sdc

# The hand-off copy counts from the registers' mean arrival. The committed SDC counts from the
# register that at_mean_arrival picks, and OpenSTA takes that register's late arrival in a max
# check and its early one in a min check, so a second copy with those times must time the ports
# as the committed SDC does.
source /opt/signoff/sdc.tcl
set means {}
set registers {}
foreach clock $clocks {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    error "view_sdc: $clock has no propagated arrival at its registers"
  }
  set pick [at_mean_arrival $clock]
  if {[lindex $pick 2] ne "-reference_pin"} {
    error "view_sdc: at_mean_arrival gave no register for $clock"
  }
  set pin [lindex $pick 3]
  dict set means $clock [dict create max $mean min $mean]
  dict set registers $clock [dict create max [get_property $pin arrival_max_rise] min [get_property $pin arrival_min_rise] name [get_full_name $pin]]
}

# a bad case edits the text or the times here
if {[info exists ::env(FLOW_VIEW_CASE)]} {
  source $::env(FLOW_VIEW_CASE)
}

set standalone $views/fmi_${mode}_${corner}.sdc
set lines {}
foreach clock $clocks {
  lappend lines [format "%.1f ps on %s" [dict get $means $clock max] $clock]
}
write_text $standalone [standalone_sdc $text $means "# Written for $corner from $committed and the final layout, whose registers' mean clock arrival\n# at $corner is [join $lines { and }]. Each delay below counts from the clock edge at\n# the input of the clock port's driving cell."]
read_constraints $standalone
set standalone_slacks [port_slacks]
set faults {}
foreach clock $clocks {
  set measured [mean_clock_arrival $clock]
  foreach side {max min} {
    if {abs([dict get $means $clock $side] - $measured) > 0.1} {
      lappend faults "its $side delays count from [format %.2f [dict get $means $clock $side]] ps on $clock, but the mean arrival with it is [format %.2f $measured] ps"
    }
  }
}

set register_sdc $work/view_sdc_${mode}_${corner}_register.sdc
write_text $register_sdc [standalone_sdc $text $registers "# budgets from the reference register's late and early arrival"]
read_constraints $register_sdc
set register_slacks [port_slacks]

# the committed SDC last, since sdc.tcl refuses a later delay on a port that it referred
read_constraints $committed
set committed_slacks [port_slacks]

# The copy with the reference register's times must time the ports as the committed SDC does.
# The hand-off copy differs from both by no more than the reference register's distance from
# the mean, early or late, at any port.
set lines [list "$mode at $corner: $committed, reference register copy $register_sdc, stand-alone $standalone" ""]
lappend lines [format "%-8s %-52s %10s %10s %10s" clock "reference register" early late mean]
set offset 0
foreach clock $clocks {
  set early [dict get $registers $clock min]
  set late [dict get $registers $clock max]
  set mean [dict get $means $clock max]
  lappend lines [format "%-8s %-52s %10.2f %10.2f %10.2f" $clock [dict get $registers $clock name] $early $late $mean]
  set offset [expr {max($offset, $late - $mean, $mean - $early)}]
}
lappend lines "" [format "%-14s %10s %10s %10s %11s" "port slack" committed register stand-alone difference]
dict for {name slack} $committed_slacks {
  set register [dict get $register_slacks $name]
  set own [dict get $standalone_slacks $name]
  lappend lines [format "%-14s %10.2f %10.2f %10.2f %11.2f" $name $slack $register $own [expr {$own - $slack}]]
  if {abs($register - $slack) > 1.0} {
    lappend faults "$name [format %+.2f [expr {$register - $slack}]] ps from the committed SDC with the reference register's times"
  }
  if {abs($own - $slack) > $offset + 1.0} {
    lappend faults "$name [format %+.2f [expr {$own - $slack}]] ps from the committed SDC, beyond the reference register's [format %.2f $offset] ps from the mean"
  }
}
write_text $work/7_view_sdc_${mode}_${corner}.txt "[join $lines "\n"]\n"
puts [join $lines "\n"]
if {[llength $faults]} {
  error "view_sdc: $standalone: [join $faults {; }]"
}
puts "view_sdc: $standalone written, port timing matches $committed"
