set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/settings/common.tcl
set out $::env(FLOW_OUT)
set_thread_count $threads

# FAx1 times its sum from its own carry output, which the reader warns about and skips
suppress_message STA 1212

# Slow and fast corners, standard cells ahead of the macros so that the session takes
# their units (ps, fF). A view session names one corner in FLOW_CORNERS.
set corners {SS FF}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs L $corner] [cell_libs SL $corner] [macro_libs]] {
    read_liberty -corner $corner $lib
  }
}
read_db $out/$::env(FLOW_INPUT)

source $platform_dir/setRC.tcl
# M8 and M9 come without resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The flow times both modes with scan_en left free, so that every scan path gets its hold
# repair at both corners, and so that the clock gates, whose test enable is scan_en, pass the
# clock in shift mode too. The copy lives in the output folder.
# The port budgets count from the register nearest the mean clock arrival, which the SDC chooses
# when it is read, from the timing as it stands. Read before the parasitics, it chose a register
# 5.6 ps from the mean at SS on run 016's tree, and 18 to 20 ps on release 1.0's final database,
# where sign-off's own choice sat on the mean. A session that estimates its parasitics first reads
# this copy, with every budget counted from the clock's edge, so that the estimate knows the clock
# nets, and then the SDC itself.
proc flow_sdc_ideal {source} {
  global out
  set handle [open $source]
  set text [read $handle]
  close $handle
  set count [regsub -all {\[at_mean_arrival (\S+)\]} $text {[list -clock \1]} text]
  if {$count == 0} {
    error "flow_sdc_ideal: $source counts no budget from the mean arrival"
  }
  set name $out/[file rootname [file tail $source]]_ideal.sdc
  set handle [open $name w]
  puts -nonewline $handle $text
  close $handle
  return $name
}

proc flow_sdc {source name} {
  global out
  set handle [open $source]
  set text [read $handle]
  close $handle
  set free [regsub -all -line {^set_case_analysis [01] \[get_ports scan_en\]$} $text {} text]
  if {$free != 1} {
    error "flow_sdc: $source holds no single case analysis on scan_en"
  }
  set handle [open $out/$name w]
  puts -nonewline $handle $text
  close $handle
  return $out/$name
}
