# expected: a line is left that needs the sign-off procedure
# a budget that the rewrite does not know, here one counted from the falling edge
set text [string map {{set_input_delay {*}$core_clock -max 450 $host_inputs} {set_input_delay {*}$core_clock -clock_fall -max 450 $host_inputs}} $text]
