set design lightship_axi
set build $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/lightship_axi_func.sdc"}]
set threads 6

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
set vts {LVT SLVT}
set macros {}

# SLICE ABSTRACT
set slice_master port_slice
set slice_lef $::env(SLICE_LEF)
set slice_views {}
foreach corner $corners {
  dict set slice_views $corner $::env(SLICE_LIB_$corner)
}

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
set clock_layers M6-M7

# PLACEMENT
set place_density 0.60
set setup_margin 10
# After the tree the repair asks for more. The port budgets count from the
# mean flop, and the master port's paths into the W skid's clock gates end at
# the gates' own clock pins, well ahead of it: with the tree of nine sizes they
# came out at +33 ps routed, against +41 ps before, with the 10 ps margin.
# The delayed western taps take another 16 ps from them, and with a 45 ps
# target they ended at +44 ps.
set clock_setup_margin 70
set hold_margin 5
set port_buffer BUFx2_ASAP7_75t_L
set case_ports {test_mode scan_en mbist_en}
# Aim for the test pins' buffer trees on estimated wires, ps; Liberty allows 320.
set test_tree_slew 160

# BUS REPEATERS
# The bus plan (*lightship-axi floorplan*, Spine buses) puts a BUFx4f at
# most every 130 um of a bus and one beside each weaker driver that reaches
# further than 70 um. The repeaters stand at least 2.7 um inside the spine's
# edges, and the buses keep to M4 to M7.
set repeater_cell BUFx4f_ASAP7_75t_L
set repeater_stage 130.0
set repeater_edge 2.7
set weak_reach 70.0
set bus_fanout 16
set tree_fanout 32
set bus_layers M4-M7

# SCAN
# First stages of synchronizers stay plain flops (the wrapper names them meta).
# The slices take scan_in[23:0], so the top's own chains start at 24.
set scan_exempt {*meta$*}
set scan_first_chain 24
set scan_chain_count 6
set scan_main_clock clk
set scan_end_clock cfg_clk
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_strip 2.7

# CLOCK TREE
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_half_cell BUFx6f_ASAP7_75t_L
set trunk_step 170.0
# Nine sizes: with four (x4, x6f, x8, x12f) one step moved a routed leaf by 14
# to 19 ps, and the builder left 17.8 ps of its own skew; with nine it left 14.0 ps,
# and the routed spread over flops and slice registers fell from 27.4 to 23.5
# ps at SS.
set clock_cells {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
# The builder gets 15 ps less, as routing moved the gated branches by up to 13 ps.
set tree_skew 15
set clock_tap_delays {0 1}   ;# taps whose trees come out early after routing
set clock_max_slew 50

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# POWER GRID
set supply_pin_layer M9
set m5_pitch 5.4
set m5_offset 1.35
set m6_pitch 8.64
# The slices draw their current through M7 onto their M6 pins, so M7 carries
# a pair every 2.7 um and no point of a slice strap is more than 1.35 um from
# a via. M8 and M9 carry a pair every 5.4 um, at the widest strap that keeps
# their spacing at that pitch.
set m7_pitch 2.7
set m7_offset 1.35
set top_strap_width 1.6
set top_strap_spacing 1.0
set m8_pitch 5.4
set m8_offset 5.4
set m9_pitch 5.4
set m9_offset 5.4
