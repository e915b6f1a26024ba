# CLOCK GROUPS
# The late rising arrival of clk at every top flop, grouped by the clock gate
# that the flop hangs behind (or "free"), and at each slice's clock pin, in
# the session's timing (estimated wires before routing, extracted after it).
# Written after the tree, after global route and after detailed routing, so
# that the groups that drift between them can be named.
proc clock_gate_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  for {set depth 0} {$depth < 40 && $net ne ""} {incr depth} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} { return free }
    set inst [get_property $driver instance]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} { return [get_full_name $inst] }
    set input [lindex [get_pins -quiet -of_objects $inst -filter "direction == input"] 0]
    if {$input eq ""} { return free }
    set net [get_nets -quiet -of_objects $input]
  }
  return free
}

proc report_clock_groups {path {clock clk}} {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master eq "port_slice" || [string match ICG* $master]} continue
    dict lappend groups [clock_gate_of $pin] [get_property $pin arrival_max_rise]
  }
  set out [open $path w]
  set all {}
  dict for {group times} $groups {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "group %s %d %.2f %.2f %.2f" $group [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    lappend all {*}$times
  }
  foreach pin [get_pins -quiet u_slice*/$clock] {
    puts $out [format "slice_pin %s %.2f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  puts $out [format "flops %d %.2f %.2f" [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  puts $out end
  close $out
}
