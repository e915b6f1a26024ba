# SHIFT CLOCKS
# The tester drives both clock ports from one 100 MHz waveform, so a chain may
# pass from clk to cfg_clk through its lockup latch and be timed as one domain.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN SHIFT MODE
# Test mode holds the clock gates open and the macro enables low, scan_en
# selects the scan inputs, and the BIST bus stays off while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival cfg_clk]

# TESTER PORTS
# Each slice's chain 1 and the top's chain 26 end on ring flops, so their scan
# outputs go with the ring's outputs. The stitcher ends the chain whose strip
# holds the ring flops with them, which is chain 26 in this placement; the
# final checks hold this list against the traced chain maps.
set ring_scan_outputs [get_ports {scan_out[1] scan_out[4] scan_out[7] scan_out[10] scan_out[13] scan_out[16] scan_out[19] scan_out[22] scan_out[26]}]
set ring_inputs [get_ports {cfg_in_valid cfg_in_data*}]
set ring_outputs [concat [get_ports {cfg_out_valid cfg_out_data*}] $ring_scan_outputs]
set core_inputs [get_ports {s*_axi_* m_axi_* mbist_en test_mode scan_en scan_in*} -filter "direction == input"]
set core_outputs [get_ports {s*_axi_* m_axi_* scan_out*} -filter "direction == output"]
foreach port $ring_scan_outputs {
  set core_outputs [lsearch -all -inline -not -exact $core_outputs $port]
}
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RESET PINS
# As in operation, both resets are asynchronous at the pins and enter reset
# synchronizers that assert at once; their release is bounded to one core
# period into the first stage and keeps no removal check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports cfg_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CROSSINGS WHILE SHIFTING
# Only the chains carry data from one clock to the other while shifting, and
# only from clk into cfg_clk, through a lockup latch into a scan input. The
# functional crossings keep no hold check, as in func: their flops take the
# scan input or, at a synchronizer's first stage, hold nothing that shifts.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_pins -of_objects [all_registers -clock cfg_clk -cells] -filter "name == D"]

source constraints/derates.sdc
