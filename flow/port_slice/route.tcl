set ::clock_tree_built 1
set stage_in 7_global_route
source flow/lib/session.tcl
source flow/lib/save.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The global route is not kept in the database, so it is made again first.
global_route -congestion_report_file $build/8_route_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/8_route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# The routed slice read 2.6 ps short of hold at FF in its own report, and a
# slice reads a few ps worse still under flat timing, so hold is repaired on
# extracted wires with margin.
set routed_hold_margin 5
# Hold takes the delay cells too, which give the buffers' delay in a third
# of the cells.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
source $::env(TOOL_HOOKS)/routed_repair.tcl
check_antennas -report_file $build/8_route_antenna.rpt

save_stage 8_route
