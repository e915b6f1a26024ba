set stage_in 2_scan
source flow/lib/session.tcl
source flow/lib/save.tcl
source flow/lib/reports.tcl
source flow/lib/macros.tcl

global_placement -timing_driven -routability_driven -density $place_density

# MACRO CLOCK GATES
# Each register file port's clock gate goes beside the pin it drives, so the
# gated clock is a stub and the gate's enable path comes to the pin edge.
place_macro_clock_gates $clock_gate_clearance

estimate_parasitics -placement
report_stage 3_global
save_stage 3_global
