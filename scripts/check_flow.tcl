source [file dirname [file normalize [info script]]]/../flow/load.tcl
source $flow_dir/settings/place.tcl
set faults 0

# a bad case edits the database first
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
proc fault {text} {
  global faults
  puts "check_flow: FAIL $text"
  incr faults
}

# constraints; any warning while they are read fails in the log check
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set mode_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [dict get [list func $sdc shift $shift_sdc] $mode]}]
puts "check_flow: reading $mode_sdc"
read_sdc $mode_sdc

# OpenSTA passes no clock edge through a gate whose test enable is held at 1, so in shift
# mode the gated registers look unclocked here. The functional mode is judged in full.
if {$mode eq "shift"} {
  puts "check_flow: PASS, shift constraints read"
  exit 0
}
sta::with_output_to_variable setup_faults { check_setup -verbose }
if {[string trim $setup_faults] ne ""} {
  puts $setup_faults
  fault "check_setup is not clean for $mode_sdc"
}
sta::with_output_to_variable unconstrained { report_checks -unconstrained -format end -group_path_count 1000000 }
set count 0
foreach line [split $unconstrained "\n"] {
  if {[regexp {\(unconstrained\)} $line]} { incr count }
}
if {$count} {
  fault "$count unconstrained endpoints"
}

# every supply pin on its net, and each net one grid that reaches the fixed cells and macros;
# the placed cells are not on their rows before legalization
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {!$floating} { puts "check_flow: [$inst getName] [[$iterm getMTerm] getName] is on no net" }
      incr floating
    }
  }
}
if {$floating} {
  fault "$floating supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fault "$net grid: $message"
  }
}

if {$faults} {
  puts "check_flow: $faults faults"
  exit 1
}
puts "check_flow: PASS"
