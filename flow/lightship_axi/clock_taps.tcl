# TAP ARRIVALS
# Sourced by the clock scripts. clock_sinks gives the register and slice clock
# pins below a clock net, through buffers, inverters and clock gates;
# report_taps prints each tap's mean arrival at its top registers and at its
# slices' clock pins, with the least and latest top register.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} { lappend sinks {*}[clock_sinks $output] }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# The slices count at their clock pins. The final checks add each slice's own
# insertion, measured on the routed slice.
proc tap_arrivals {tap_nets corner} {
  global slice_master
  set rows {}
  foreach net $tap_nets {
    set top {}
    set slices {}
    foreach iterm [clock_sinks $net] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set time [arrival [get_pins $pin] $corner]
      if {$time eq ""} continue
      if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices $time
      } else {
        lappend top $time
      }
    }
    set top_mean [expr {[llength $top] ? [tcl::mathop::+ {*}$top] / [llength $top] : ""}]
    set slice_mean [expr {[llength $slices] ? [tcl::mathop::+ {*}$slices] / [llength $slices] : ""}]
    lappend rows [list [$net getName] [llength $top] $top_mean $slice_mean \
      [expr {[llength $top] ? [tcl::mathfunc::min {*}$top] : ""}] [expr {[llength $top] ? [tcl::mathfunc::max {*}$top] : ""}]]
  }
  return $rows
}

proc report_taps {tap_nets corner} {
  puts [format "%-22s %6s %9s %9s %9s %9s" tap registers top_mean slice_pin top_min top_max]
  foreach row [tap_arrivals $tap_nets $corner] {
    lassign $row name count top slice low high
    puts [format "%-22s %6d %9s %9s %9s %9s" $name $count [format_time $top] [format_time $slice] \
      [format_time $low] [format_time $high]]
  }
}

proc format_time {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}
