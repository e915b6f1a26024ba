# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival cfg_clk]

# SLAVE PORTS
set slave_inputs [get_ports s*_axi_* -filter "direction == input"]
set slave_outputs [get_ports s*_axi_* -filter "direction == output"]
set_input_delay {*}$core -max 320 $slave_inputs
set_input_delay {*}$core -min 0 $slave_inputs
set_output_delay {*}$core -max 320 $slave_outputs
set_output_delay {*}$core -min 0 $slave_outputs

# MASTER PORT
set master_inputs [get_ports m_axi_* -filter "direction == input"]
set master_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core -max 450 $master_inputs
set_input_delay {*}$core -min 0 $master_inputs
set_output_delay {*}$core -max 450 $master_outputs
set_output_delay {*}$core -min 0 $master_outputs

# CONFIGURATION RING
set ring_inputs [get_ports {cfg_in_valid cfg_in_data*}]
set ring_outputs [get_ports {cfg_out_valid cfg_out_data*}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# TEST PINS
# Static in operation and held by case analysis, with the master port's budget.
set test_inputs [get_ports {test_mode mbist_en}]
set_input_delay {*}$core -max 450 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

# SCAN PORTS
# The scan ports carry shift data alone and are timed in the shift mode, with
# 2.0 ns of the 10 ns cycle. In operation they keep the 200 ps budget that the
# sign-off limits set for them, and their setup is false (below).
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 200 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs

# Each slice's chain 1 and the top's chain 26 end on ring flops behind their
# lockup latches, so those scan outputs count from cfg_clk. Stitching gives
# the ring flops to the chain whose strip lies nearest them, which is chain 26
# in this placement; the final checks hold this list against the traced chain
# maps (scan outputs by clock).
set ring_scan_outputs [get_ports {scan_out[1] scan_out[4] scan_out[7] scan_out[10] scan_out[13] scan_out[16] scan_out[19] scan_out[22] scan_out[26]}]
set core_scan_outputs [get_ports scan_out*]
foreach port $ring_scan_outputs {
  set core_scan_outputs [lsearch -all -inline -not -exact $core_scan_outputs $port]
}
set_output_delay {*}$core -max 200 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$ring -max 200 $ring_scan_outputs
set_output_delay {*}$ring -min 0 $ring_scan_outputs

# Shift data only: with scan_en held low no flop takes scan_in, and the tester
# reads scan_out only while shifting. Their hold checks stay, as the flow
# repairs hold in this mode alone and shift has the same hold paths.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# RESET PINS
# Both resets are asynchronous at the pins and enter reset synchronizers that
# assert at once; their release is bounded to one core period into the first stage.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports cfg_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CROSSINGS BETWEEN CLK AND CFG_CLK
# The ring ends pass words behind synchronized handshakes; bound the data to one
# core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

source constraints/derates.sdc
