# Clock and slack figures at each corner, and the spread of the port registers' clock
# arrivals about the mean arrival of all registers. Sourced by the stages after the tree.
proc port_registers {} {
  set registers {}
  set inputs [get_ports {host_* fab_*} -filter "direction == input"]
  set outputs [get_ports {host_* fab_*} -filter "direction == output"]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [[sta::sta_to_db_inst [[get_property $path_end endpoint] instance]] getName] 1
  }
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port]} continue
    dict set registers [[sta::sta_to_db_inst [$start instance]] getName] 1
  }
  return [dict keys $registers]
}

proc clock_report {file corners} {
  sta::redirect_file_begin $file
  foreach corner $corners {
    puts "corner $corner"
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
    report_checks -path_delay max -scenes $corner -group_path_count 1 -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 1 -digits 1
  }
  sta::redirect_file_end
  set handle [open $file a]
  puts $handle "setup worst [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
  puts $handle "hold worst [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, tns [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]] ps"

  # port registers against the mean arrival of clk_core's registers
  lassign [::clock_arrival::measure clk_core] name pins means
  set latency {}
  dict for {pin times} $pins {
    dict set latency [[sta::sta_to_db_inst [$pin instance]] getName] $times
  }
  set registers [port_registers]
  puts $handle "port registers: [llength $registers]"
  dict for {corner mean} $means {
    set worst 0
    set worst_name ""
    set early 0
    set late 0
    foreach register $registers {
      if {![dict exists $latency $register $corner]} continue
      set offset [expr {[dict get $latency $register $corner] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $register
      }
      if {$offset < -30e-12} {incr early}
      if {$offset > 30e-12} {incr late}
    }
    puts $handle [format "corner %s: mean arrival %.1f ps, worst port register %+.1f ps (%s), %d more than 30 ps early, %d more than 30 ps late" \
      $corner [expr {$mean * 1e12}] [expr {$worst * 1e12}] $worst_name $early $late]
  }
  close $handle
}

# Every net of the clock trees, so that the repairs leave them alone. Without this,
# repair_design split a long tree net with a buffer and made its leaves 75 ps late.
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets [get_nets -quiet [$net getName]]
    }
  }
  return $nets
}
