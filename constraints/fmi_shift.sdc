# clocks
# both clocks shift at 100 MHz from one tester source, so they stay related
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# shift mode holds the test bypasses
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros ship only a typical view, so they take 10% in place of 5%.
set macros [get_lib_cells {fakeram7_64x256/fakeram7_64x256 fakeram7_64x28/fakeram7_64x28 fakeram_32x46/fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
# a larger setup or hold time is the pessimistic side for both checks
set_timing_derate -early 1.10 -cell_check $macros
set_timing_derate -late 1.10 -cell_check $macros

# port groups
set host_inputs [get_ports host_* -filter "direction == input"]
set host_outputs [get_ports host_* -filter "direction == output"]
set fabric_inputs [get_ports fab_* -filter "direction == input"]
set fabric_outputs [get_ports fab_* -filter "direction == output"]
set register_inputs [get_ports reg_* -filter "direction == input"]
set register_outputs [get_ports reg_* -filter "direction == output"]

# The host link controller's port registers sit at the west edge, so their buffers drive
# a short wire and a flop.
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y $host_inputs
set_load 4 $host_outputs

# The fabric port sits across a channel of about 100 um: the far side drives it with the
# strongest allowed buffer, and each output sees that wire (0.18 fF/um) and a receiver.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $fabric_inputs
set_load 20 $fabric_outputs

# register port, clocks, resets and test pins come from the south
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y $register_inputs
set_load 4 $register_outputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [get_ports {rst_core_n rst_reg_n scan_en test_mode scan_in*}]
set_load 4 [get_ports scan_out*]

# port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set register_clock [at_mean_arrival clk_reg]

# host
set_input_delay {*}$core_clock -max 450 $host_inputs
set_input_delay {*}$core_clock -min 0 $host_inputs
set_output_delay {*}$core_clock -max 450 $host_outputs
set_output_delay {*}$core_clock -min 0 $host_outputs

# fabric
set_input_delay {*}$core_clock -max 500 $fabric_inputs
set_input_delay {*}$core_clock -min 0 $fabric_inputs
set_output_delay {*}$core_clock -max 500 $fabric_outputs
set_output_delay {*}$core_clock -min 0 $fabric_outputs

# register port
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# The tester reaches the scan pins through the chip's test network at 100 MHz, so 3 ns
# each side leaves 4 ns for the wire to the first and from the last flop of a chain.
# chains 1 to 11 start on clk_core flops
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core_clock -max 3000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
# chain 0 starts on the register port's clk_reg flops, so its scan input counts from that clock
set_input_delay {*}$register_clock -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[0]}]

# Chains cross between the two clocks through lockup latches, so in shift mode the
# clocks are timed as one and the crossing keeps its setup and hold checks.

# In shift mode test_mode takes each reset straight from its pin to the flops, and the
# tester drives the resets in step with the scan pins, so they carry the scan budget.
set_input_delay {*}$core_clock -max 3000 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_core_n]
set_input_delay {*}$register_clock -max 3000 [get_ports rst_reg_n]
set_input_delay {*}$register_clock -min 0 [get_ports rst_reg_n]
