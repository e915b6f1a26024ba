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
set ring_inputs [get_ports {cfg_rst_n cfg_in_valid cfg_in_data*}]
# The chain of scan_in[1] ends on the ring node's flops, so scan_out[1] goes
# with the ring's outputs.
set ring_outputs [get_ports {cfg_out_valid cfg_out_data* scan_out[1]}]
set core_inputs [get_ports {rst_n slice_index* s_axi_* ar_credit aw_credit w_release r_in_* b_in_* mbist_* test_mode scan_en scan_in*} -filter "direction == input"]
set core_outputs [get_ports {s_axi_* ar_req_* aw_req_* w_out_* scan_out[0] scan_out[2]} -filter "direction == output"]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CROSSINGS WHILE SHIFTING
# Only the chains carry data from one clock to the other while shifting, and
# only from clk into cfg_clk, through the lockup latch into a scan input. The
# functional crossings keep no hold check, as in func: their flops take the
# scan input or, at a synchronizer's first stage, hold nothing that shifts.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_pins -of_objects [all_registers -clock cfg_clk -cells] -filter "name == D"]

source constraints/derates.sdc

# REGISTER FILES
# The register file has a typical view only, so it gets twice the cells' margin
# and 10% on its setup and hold times. A hold check is timed on the early path,
# so the larger hold time is given as an early factor above one.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
