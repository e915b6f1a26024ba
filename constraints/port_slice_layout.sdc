source constraints/port_slice_clocks.sdc

# LAYOUT MODE
# The flow's own mode: func with scan_en left free, so that repair times the
# scan paths too. Sign-off's modes hold scan_en by case analysis.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_en]

source constraints/port_slice_ports.sdc
