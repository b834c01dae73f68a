# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode holds every flop on D and lets the reset synchronizers act
set_case_analysis 0 [get_ports scan_en]
# functional mode, as above
set_case_analysis 0 [get_ports test_mode]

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

# The scan ports carry data only while shifting. In functional mode they keep the
# fabric's budget, which holds the chain ends within reach of the south edge.
# chains 1 to 11 start on clk_core flops
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core_clock -max 500 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
# chain 0 starts on the register port's clk_reg flops, so its scan input counts from that clock
set_input_delay {*}$register_clock -max 500 [get_ports {scan_in[0]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_clock -max 500 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Every path between clk_reg and clk_core ends in a two-flop synchronizer or carries
# data that the synchronized four-phase handshake holds stable, so only its delay is
# bounded. One core period keeps the skew between held bits far inside the two
# synchronizer cycles that the handshake takes.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# crossing from the core back to the register port, as above
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The resets are asynchronous inputs that reach only the first stage of their own
# synchronizers, which take both assertion and release. Each is referred to its own
# clock without a budget, and only its wire to that stage is bounded, to one core period.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_core_n rst_reg_n}]
# asynchronous resets, as above: no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
