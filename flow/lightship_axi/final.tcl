set ::clock_tree_built 1
set stage_in 8_eco
source flow/lightship_axi/session.tcl
source flow/lib/reports.tcl

# FILL
# Every free site gets a filler cell, without metal of its own.
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL VIEWS
# Database and DEF go out before extraction, which drops the router's patches.
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/9_final.v

# ROUTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef
read_spef $build/9_final.spef
report_stage 9_final
report_checks -path_delay min -corner FF -group_path_count 10 -format end
