# expected: with the reference register's times
# the reference register's late arrival read 2 ps high, so the copy that must time the ports
# as the committed SDC does counts the max budgets of clk_core from the wrong time
dict set registers clk_core max [expr {[dict get $registers clk_core max] + 2.0}]
