set design port_slice
set build $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "layout"}]
set sdc constraints/port_slice_$mode.sdc
set threads 8

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
set vts {LVT SLVT}
set macros {fakeregfile_64x64}

# FLOORPLAN
set utilization 0.54
set strip_aspect 4.5
set strip_columns 4
set column_channel 12.0
set east_end 30.0
set spine_height 70.0
set edge_row 3.0
set core_margin 0.54
set macro_halo {1.08 0.54}
set clock_gate_clearance 1.62
set tap_distance 25
set signal_layers M2-M6
set clock_layers M4-M6

# PLACEMENT
set place_density 0.66
set port_buffer BUFx2_ASAP7_75t_L
set case_ports {test_mode mbist_en}

# CLOCK TREE
set clock_max_skew 15
set macro_clock_buffer BUFx6f_ASAP7_75t_L

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SCAN
# First stages of synchronizers stay plain flops (the wrapper names them meta).
set scan_exempt {*meta$*}
# The top feeds slice N from scan_in[3N+2:3N]. Clocks are named after their ports.
set scan_chain_count 3
set scan_main_clock clk
set scan_end_clock cfg_clk
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_strip 2.7

# POWER GRID
set supply_pin_layer M6
set m5_pitch 5.4
set m5_offset 1.35
set m6_pitch 4.32
set m6_offset 1.08
set macro_grid_halo {0.54 0.54 0.54 0.54}
