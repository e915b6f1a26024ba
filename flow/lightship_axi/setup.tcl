set design lightship_axi
set build $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/lightship_axi_func.sdc"}]
set threads 4

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {SS FF}
set vts {LVT SLVT}
set macros {}

# SLICE ABSTRACT
set slice_master port_slice
set slice_lef $::env(SLICE_LEF)
set slice_views [dict create SS $::env(SLICE_LIB_SS) FF $::env(SLICE_LIB_FF)]

# FLOORPLAN
set strip_aspect 4.5
set spine_height [expr {[info exists ::env(SPINE_HEIGHT)] ? $::env(SPINE_HEIGHT) : 63.72}]
set column_channel 4.32
set east_end_min 30.0
set edge_row 3.24
set core_margin_x 0.432
set core_margin_y 0.54
set slice_grid_x 0.432
set row_halo 0.27
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.60
set setup_margin 10

# SCAN
# First stages of synchronizers stay plain flops (the wrapper names them meta).
set scan_exempt {*meta$*}

# POWER GRID
set supply_pin_layer M9
set m5_pitch 5.4
set m5_offset 1.35
set m6_pitch 8.64
set m7_pitch 10.8
set m7_offset 2.7
set m8_pitch 21.6
set m8_offset 5.4
set m9_pitch 21.6
set m9_offset 5.4
