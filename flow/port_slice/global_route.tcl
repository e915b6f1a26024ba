# Behind the tree the port budgets count from the mean arrival.
set ::clock_tree_built 1
set stage_in 6_clock
source flow/lib/session.tcl
source flow/lib/save.tcl
source flow/lib/reports.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
global_route -congestion_report_file $build/7_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED ESTIMATES
# SLVT for setup alone. Hold waits for the routed clock.
global_route -start_incremental
repair_design
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use
repair_timing -setup -setup_margin 10
set_dont_use *_ASAP7_75t_SL
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 7_global_route
save_stage 7_global_route
