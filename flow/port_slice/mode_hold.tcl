# Shift mode times every input from the mean clock arrival with no hold
# budget, where func gives the spine inputs 10 ps, so hold is repaired once
# more on the routed slice under the shift constraints, in a session of its own.
set ::clock_tree_built 1
set stage_in 8_route
set sdc_override constraints/port_slice_shift.sdc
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
check_antennas -report_file $build/8_shift_antenna.rpt

save_stage 8_shift
