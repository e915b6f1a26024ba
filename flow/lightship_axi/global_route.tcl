set ::clock_tree_built 1
set stage_in 6_clock
source flow/lightship_axi/session.tcl
source flow/lib/save.tcl
source flow/lib/reports.tcl
source flow/lightship_axi/spine.tcl
set_wire_rc -clock -layer M6

# GLOBAL ROUTE
# A quarter of every layer is held back, as the detailed router will not fill
# it. M8 and M9 carry the supply alone.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $build/7_global_route_congestion.rpt -verbose
report_spine $build/7_global_route_spine.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED ESTIMATES
# SLVT for setup alone. Hold waits for the routed clock.
global_route -start_incremental
repair_design
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use
repair_timing -setup -setup_margin $setup_margin
set_dont_use *_ASAP7_75t_SL
source flow/lightship_axi/test_trees.tcl
size_test_trees $case_ports $test_tree_slew
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
source flow/lightship_axi/clock_groups.tcl
report_clock_groups $build/7_global_route_clock.rpt
report_stage 7_global_route
save_stage 7_global_route
