source constraints/port_slice_clocks.sdc

# MEMORY BIST MODE
# The collars take the BIST bus at speed while the clock gates run functionally.
set_case_analysis 1 [get_ports mbist_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/port_slice_ports.sdc
