set stage_in 5_detail
source flow/lib/session.tcl
source flow/lib/save.tcl
source flow/lib/reports.tcl

# CLOCK WIRES
# Clock nets run on M5 and M6, well below the platform's clock wire figure.
set_wire_rc -clock -layer M5

# TREE
# The skew bound keeps the port registers near the mean arrival, which the port
# budgets count from.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30
set_propagated_clock [all_clocks]

# PORT BUDGETS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk

# REPAIR
# SLVT is freed for setup alone; hold takes LVT buffers at the fast corner.
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use
repair_timing -setup -setup_margin 10
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_clock
save_stage 6_clock
