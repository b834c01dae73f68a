# expected: expected the propagated clocks, the sdc.tcl source line and two at_mean_arrival lines, found 3
# the committed text without its source line, as after sdc.tcl moved into another file
regsub -line {^source /opt/signoff/sdc.tcl\n} $text {} text
