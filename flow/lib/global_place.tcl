set stage_in 2_scan
source flow/lib/session.tcl
source flow/lib/save.tcl
source flow/lib/reports.tcl

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage 3_global
save_stage 3_global
