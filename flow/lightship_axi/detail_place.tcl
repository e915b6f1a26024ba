set stage_in 4_repair
source flow/lightship_axi/session.tcl
source flow/lib/save.tcl
source flow/lib/reports.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_detail
save_stage 5_detail
