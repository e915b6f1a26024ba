create_clock -name clk -period 909.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 360 [get_ports {s_axi_awvalid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_slave_interface.u_w_skid.skid_data[10]$_DFF_P_/CLK}] [get_ports {s_axi_awvalid}]
set_output_delay -max 360 [get_ports {s_axi_awready}]
