# TEST MODES
# The flow repairs hold in its own func-like mode, which leaves two kinds of
# path to the test modes. Shift times every input from the mean clock arrival
# with no hold budget, where func gives the spine inputs 10 ps. In mbist the
# collars' command flops drive the macro inputs through the collar mux alone,
# and the gated macro clocks arrive with the flops. Hold is repaired once more
# on the routed slice under each test mode's constraints, a session a mode.
set ::clock_tree_built 1
set hold_mode $::env(HOLD_MODE)
set stage_in [dict get {shift 8_route mbist 8_shift} $hold_mode]
set sdc_override constraints/port_slice_$hold_mode.sdc
source flow/lib/session.tcl
source flow/lib/save.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR ON EXTRACTED WIRES
set routed_hold_margin 5
# Hold takes the delay cells too, which give the buffers' delay in a third
# of the cells.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
source $::env(TOOL_HOOKS)/routed_repair.tcl
check_antennas -report_file $build/8_${hold_mode}_antenna.rpt

save_stage 8_$hold_mode
