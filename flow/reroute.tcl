# Detailed route after an incremental change on a routed database.
#
# Routing only the changed nets stopped on DRT-1231 (a pin without an access point) at scan pins
# of flops that the change had not touched, a new pin in each attempt: run 016's routed repair in
# four of four attempts, and a side session that unrouted a single scan-enable net of run 016's
# clean detailed route and routed it again. The wires of every signal net are therefore destroyed
# and the router routes the whole block again inside the global route's guides, which the
# incremental global route has brought up to date for the changed nets. Should a pin still have no
# access point, its net is unrouted and the route runs again, up to $attempts times in all.
#
# block: the database block; drc_report, maze_log: the router's reports; end_iteration: its last
# optimization iteration. Returns the attempt that routed.
proc reroute_block {block drc_report maze_log end_iteration attempts} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "reroute: wires of $unrouted signal nets destroyed, guides kept"
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -droute_end_iter $end_iteration -verbose 1 \
        -output_drc $drc_report -output_maze $maze_log
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [concat [regexp -all -inline -line {No access point for (\S+)/([^/\s]+)} $log] \
      [regexp -all -inline -line {Pin (\S+)/([^/\s]+) does not have access point} $log]]
    if {$attempt >= $attempts || [llength $pins] == 0} {
      error "reroute: detailed route failed in attempt $attempt: $message"
    }
    foreach {- inst_name pin_name} $pins {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "reroute: attempt $attempt stopped on [expr {[llength $pins] / 3}] pins without access"
  }
  puts "reroute: detailed route done in attempt $attempt"
  return $attempt
}
