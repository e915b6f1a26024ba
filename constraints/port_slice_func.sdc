source constraints/port_slice_clocks.sdc

# FUNCTIONAL MODE
# Test pins are static in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

source constraints/port_slice_ports.sdc
