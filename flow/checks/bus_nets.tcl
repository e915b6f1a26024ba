source flow/checks/session.tcl
set block [ord::get_db_block]

# BUS NETS
# Every net that a planned repeater drives or is driven by: the worst
# transition at their sinks, and the worst setup and hold slack of the paths
# through the repeaters, in this session's corner.
set nets [dict create]
set outputs {}
foreach inst [$block getInsts] {
  if {![string match bus_repeater_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
  lappend outputs [get_pins [$inst getName]/Y]
}

set worst_slew 0.0
set worst_pin none
dict for {name net} $nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}

set worst_setup 1e30
set worst_hold 1e30
foreach pin $outputs {
  set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
  set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
}
puts $report [format "repeaters %d nets %d" [llength $outputs] [dict size $nets]]
puts $report "slew [ps $worst_slew] $worst_pin"
puts $report "setup [ps $worst_setup]"
puts $report "hold [ps $worst_hold]"
puts $report "end"
close $report
