# expected: not understood in obs
# the M1 cover written as a polygon, a statement that the check does not read
proc edit_text {text} {
  if {![regsub {(\n    LAYER M1 ;\n)     RECT  0 0 (\S+) (\S+) ;\n} $text "\\1     POLYGON 0 0 0 \\3 \\2 \\3 \\2 0 ;\n" text]} {
    error "obs_polygon: no M1 cover to rewrite"
  }
  return $text
}
