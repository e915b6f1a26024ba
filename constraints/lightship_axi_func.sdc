source constraints/lightship_axi_clocks.sdc

# FUNCTIONAL MODE
# Test pins are static in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

source constraints/lightship_axi_ports.sdc
