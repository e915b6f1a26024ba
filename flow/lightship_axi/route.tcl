set ::clock_tree_built 1
set stage_in 7_global_route
source flow/lightship_axi/session.tcl
source flow/lib/save.tcl

# The global route is not kept in the database, so it is made again first;
# detailed routing starts only from a route without overflow.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/8_route_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/8_route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# The routed clock nets moved the arrivals at the W bus register and the R
# input by up to 45 ps against the global route's estimate, so hold is
# repaired again on extracted parasitics and the changed nets routed anew.
set routed_hold_margin $hold_margin
# The delay cells (HB*) stay barred: the routed repair also mends slew and
# setup, and release 1.0 took one as a slew buffer on a reset path.
source $::env(TOOL_HOOKS)/routed_repair.tcl
check_antennas -report_file $build/8_route_antenna.rpt

# CLOCK ON EXTRACTED WIRES
# The groups' arrivals on the routed clock.
source flow/lightship_axi/clock_groups.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_route.spef
read_spef $build/8_route.spef
report_clock_groups $build/8_route_clock.rpt
source flow/lightship_axi/test_trees.tcl
report_test_trees $case_ports
report_worst_slack -max
report_worst_slack -min

save_stage 8_route
