# expected: but the mean arrival with it is
# clk_core's mean arrival taken 2 ps late, as from a stale or rounded measurement
dict set means clk_core max [expr {[dict get $means clk_core max] + 2.0}]
dict set means clk_core min [expr {[dict get $means clk_core min] + 2.0}]
