# expected: no OBS in MACRO
# the written abstract without its OBS section
proc edit_text {text} {
  if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n" text]} {
    error "no_obs: no OBS section to take out"
  }
  return $text
}
