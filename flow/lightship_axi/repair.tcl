set stage_in 3_repeaters
source flow/lightship_axi/session.tcl
source flow/lib/save.tcl
source flow/lib/reports.tcl

# ELECTRICAL AND SETUP REPAIR
# SLVT is freed for the setup repair alone.
estimate_parasitics -placement
repair_design
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use
repair_timing -setup -setup_margin $setup_margin
set_dont_use *_ASAP7_75t_SL
source flow/lightship_axi/test_trees.tcl
size_test_trees $case_ports $test_tree_slew

estimate_parasitics -placement
report_stage 4_repair
save_stage 4_repair
