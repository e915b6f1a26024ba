source flow/checks/session.tcl

# REGISTER FILE PINS
# The slack at a data input is that of the worst path ending there, and at an
# output that of the worst path starting from the register file. An input with
# no path is told apart by whether a tie cell holds it.
foreach inst [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} continue
    set direction [expr {[get_property $pin direction] eq "output" ? "out" : "in"}]
    set slack [ps [get_property $pin slack_max]]
    if {$slack eq "none" && $direction eq "in"} {
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] == 1 && [string match TIE* [get_property [get_property $drivers instance] ref_name]]} {
        set slack tied
      }
    }
    puts $report "pin $direction [get_full_name $pin] $slack"
  }
}

# REGISTER FILE CLOCK GATES
# The gate on each macro clock pin, found through the buffer behind it, takes
# its enable at its own clock, which arrives before the macro's.
foreach inst [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_clock]} continue
    set sink $pin
    while 1 {
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
      if {[llength $drivers] != 1} { error "[get_full_name $pin] is not driven by a clock gate" }
      set gate [get_property $drivers instance]
      if {![string match BUF* [get_property $gate ref_name]]} break
      set sink [get_pins -of_objects $gate -filter "direction == input"]
    }
    if {![string match ICG* [get_property $gate ref_name]]} {
      error "[get_full_name $pin] is not driven by a clock gate"
    }
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    puts $report "pin clock [get_full_name $pin] [ps [get_property $pin slew_max_rise]]"
    puts $report "pin gate [get_full_name $inst]/[get_property $pin lib_pin_name]:[get_full_name $enable] [ps [get_property $enable slack_max]]"
  }
}
puts $report "end"
close $report
