set corners [list $::env(CORNER)]
set platform $::env(FLOW_HOME)/platforms/asap7
set vts {LVT SLVT}
set macros {fakeregfile_64x64}
set_thread_count $::env(THREADS)
set case_pins {test_mode scan_en mbist_en}

if {[info exists ::env(VIEW)]} {
  # WRAPPER
  # The top's view timed as the SoC times it, one cell whose every pin is a
  # port of the wrapper, a bus at its full width. No LEF is read, so the
  # wrapper links from the Liberty alone.
  define_corners {*}$corners
  read_liberty $::env(VIEW)
  set widths {}
  foreach pin [get_lib_pins lightship_axi/*] {
    set name [get_name $pin]
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    set width [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}]
    dict set widths $name [expr {max($width, $bit + 1)}]
    dict set directions $name [get_property $pin direction]
  }
  set wrapper $::env(ARC_RECORD).v
  set handle [open $wrapper w]
  puts $handle "module arc_wrapper ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $handle "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }]
  puts $handle "  lightship_axi u_view ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design arc_wrapper
} else {
  # NETLISTS AND PARASITICS
  source flow/lib/libraries.tcl
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier lightship_axi
  read_spef $::env(TOP_SPEF)

  # Linking gives each slice copy a master of its own, named after port_slice.
  set slices [get_cells * -filter "ref_name =~ port_slice*"]
  if {[llength $slices] != 8} {
    error "expected 8 slice instances, found [llength $slices]"
  }
  foreach inst $slices {
    read_spef -path [get_full_name $inst] $::env(SLICE_SPEF)
  }
  report_parasitic_annotation
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
}

# CONSTRAINTS
# The func mode's clocks, cases and derates, as in the view's own session.
# Every port counts from the clock's edge at its pin, with no slew at either
# pin, no uncertainty and no load, where the view's tables begin.
set period 909
create_clock -name clk -period $period [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports $case_pins]
source constraints/derates.sdc
set inputs [get_ports $::env(ARC_INPUTS)]
set outputs [get_ports $::env(ARC_OUTPUTS)]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

# ARCS
# Setup is the time the data must arrive before the edge and hold the time it
# must stay after it; an output's delay is the arrival at its pin.
set record [open $::env(ARC_RECORD) w]
foreach port $inputs {
  foreach edge {rise fall} {
    puts $record [format "%s setup %s %.2f" [get_full_name $port] $edge [expr {$period - [get_property $port slack_max_$edge]}]]
    puts $record [format "%s hold %s %.2f" [get_full_name $port] $edge [expr {-[get_property $port slack_min_$edge]}]]
  }
}
foreach port $outputs {
  foreach edge {rise fall} {
    puts $record [format "%s late %s %.2f" [get_full_name $port] $edge [get_property $port arrival_max_$edge]]
    puts $record [format "%s early %s %.2f" [get_full_name $port] $edge [get_property $port arrival_min_$edge]]
  }
}
puts $record end
close $record
