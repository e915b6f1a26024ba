# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival cfg_clk]

# SLAVE PORT
# The top's 320 ps at the die pin, its edge buffer and wire, and the top's
# clock variation between its own registers and ours. The top may also
# deliver data 40 ps and take it 50 ps on the early side of our registers'
# clock.
set slave_inputs [get_ports s_axi_* -filter "direction == input"]
set slave_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$core -max 450 $slave_inputs
set_input_delay {*}$core -min -40 $slave_inputs
set_output_delay {*}$core -max 470 $slave_outputs
set_output_delay {*}$core -min -50 $slave_outputs

# SPINE REQUESTS, W, R AND B
# One station hop of repeated wire from or to a station register, and the
# top's clock variation. The least input delay is a station flop's
# clock-to-output and the least wire after it, less the skew allowed between
# the station and our registers. The W bus leaves from our west end and
# crosses the slice's width to the station's merge and clock gate.
set spine_inputs [get_ports {rst_n ar_credit aw_credit w_release r_in_* b_in_* mbist_valid mbist_write mbist_addr* mbist_pattern* mbist_clear mbist_finish}]
set request_outputs [get_ports {ar_req_* aw_req_*}]
set w_outputs [get_ports {w_out_*}]
set_input_delay {*}$core -max 400 $spine_inputs
set_input_delay {*}$core -min 10 $spine_inputs
set_output_delay {*}$core -max 420 $request_outputs
set_output_delay {*}$core -min -50 $request_outputs
set_output_delay {*}$core -max 600 $w_outputs
set_output_delay {*}$core -min -50 $w_outputs

# STRAPS AND TEST PINS
# The strap is tied at the top. Its paths into the ring domain fall under the
# crossing bound below.
# The chains' ends run to the top's east edge pins, up to 650 um away.
set test_inputs [get_ports {slice_index* test_mode scan_en mbist_en}]
set_input_delay {*}$core -max 200 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_input_delay {*}$core -max 450 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 450 [get_ports {scan_out[0] scan_out[2]}]
set_output_delay {*}$core -min -50 [get_ports {scan_out[0] scan_out[2]}]

# The chain of scan_in[1] ends on the ring node's flops behind its lockup
# latch, so scan_out[1] counts from cfg_clk.
set_output_delay {*}$ring -max 450 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min -50 [get_ports {scan_out[1]}]

# CONFIGURATION RING
set ring_inputs [get_ports {cfg_rst_n cfg_in_valid cfg_in_data*}]
set ring_outputs [get_ports {cfg_out_valid cfg_out_data*}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min -50 $ring_outputs

# CROSSINGS BETWEEN CLK AND CFG_CLK
# The ring node passes configuration and status as held words behind synchronized
# handshakes, and the resets cross the same way; bound the data to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

source constraints/derates.sdc

# REGISTER FILES
# The register file has a typical view only, so it gets twice the cells' margin
# and 10% on its setup and hold times. A hold check is timed on the early path,
# so the larger hold time is given as an early factor above one.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
