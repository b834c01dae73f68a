# expected: M7 OBS without DESIGNRULEWIDTH
# the M7 cover without its rule width, so that a router keeps the wide-metal spacing from it
proc edit_text {text} {
  if {![regsub {\n    LAYER M7 DESIGNRULEWIDTH \S+ ;\n} $text "\n    LAYER M7 ;\n" text]} {
    error "no_rule_width: no marked M7 cover to rewrite"
  }
  return $text
}
