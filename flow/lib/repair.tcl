set stage_in 3_stitch
source flow/lib/session.tcl
source flow/lib/save.tcl
source flow/lib/reports.tcl

# PORT BUFFERS
# Every port gets its own buffer. The buffering command leaves out inputs under
# case analysis, so test_mode gets its buffer by hand.
buffer_ports -inputs -outputs
foreach port [get_ports -quiet $case_ports] {
  set name [get_full_name $port]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads]} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] -buffer_name input_$name -net_name ${name}_buffered
  }
}

# ELECTRICAL AND SETUP REPAIR
# SLVT is freed here, for the setup repair alone.
estimate_parasitics -placement
repair_design
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use
repair_timing -setup -setup_margin 10

estimate_parasitics -placement
report_stage 4_repair
save_stage 4_repair
