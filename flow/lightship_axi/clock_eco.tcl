# ROUTED CLOCK CHANGE ORDER
# The tree is built and balanced on estimated wires, and after routing each
# tap's registers move by up to 9 ps from one layout to the next, so a delay
# fixed before routing cannot follow them. This stage measures the routed
# arrivals below each tap and sizes the cell that drives each tap's tree, the
# tap buffer or the delay behind it, to bring the spread over the top's
# registers and the slices' registers down at SS and FF.
#
# ECO_STEP=measure, one corner a session (CORNERS=SS or FF): for each tap
# driver and each size of the clock cells, the arrivals below it on the
# routed wires, written to 8_eco_taps_CORNER.txt. A change of size moves only
# the sinks below that driver, so the taps are measured apart.
# ECO_STEP=apply: the sizes that give the least of the larger spread of the
# two corners, counting each slice's registers at its clock pin plus the
# slice's own mean insertion delay at that corner (SLICE_CLOCKS_SS and
# SLICE_CLOCKS_FF, the slice's clock reports); the router then places the
# resized cells, routes their nets and repairs hold on the extracted wires.
set ::clock_tree_built 1
set stage_in 8_route
set step $::env(ECO_STEP)
source flow/lightship_axi/session.tcl
source flow/lib/save.tcl
source flow/lib/reports.tcl
source flow/lightship_axi/clock_taps.tcl
set block [ord::get_db_block]

# The cell that drives each tap's tree: the delay behind the tap where there
# is one, else the tap buffer.
proc tap_drivers {} {
  global block scan_main_clock
  set drivers {}
  foreach tap {0 1 2 3 east} {
    set name ${scan_main_clock}_tap_$tap
    if {[$block findInst ${name}_delay] ne "NULL"} {
      set name ${name}_delay
    }
    if {[$block findInst $name] eq "NULL"} {
      error "clock change order: no driver for tap $tap"
    }
    lappend drivers $tap $name
  }
  return $drivers
}

# Late rising arrivals below a driver, in ps: the top's registers, and the
# clock pins of the slices.
proc tap_sinks {driver} {
  global block slice_master scan_main_clock
  set top {}
  set slices {}
  foreach iterm [clock_sinks [[[$block findInst $driver] findITerm Y] getNet]] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || abs($time) > 1e20} {
      error "clock change order: no arrival at [get_full_name $pin]"
    }
    if {$master eq $slice_master} {
      if {[[$iterm getMTerm] getName] eq $scan_main_clock} { lappend slices $time }
    } elseif {![string match ICG* $master]} {
      lappend top $time
    }
  }
  if {![llength $top] && ![llength $slices]} {
    error "clock change order: no sinks below $driver"
  }
  return [list $top $slices]
}

proc range_of {values} {
  if {![llength $values]} { return {- -} }
  list [format %.2f [tcl::mathfunc::min {*}$values]] [format %.2f [tcl::mathfunc::max {*}$values]]
}

if {$step eq "measure"} {
  if {[llength $corners] != 1} {
    error "clock change order: measure one corner a session"
  }
  set corner [lindex $corners 0]
  read_spef $build/8_route.spef
  set_propagated_clock [all_clocks]
  set handle [open $build/8_eco_taps_$corner.txt.part w]
  puts $handle "# tap driver master current top_count top_min top_max slice_min slice_max (ps, $corner, late rising)"
  dict for {tap driver} [tap_drivers] {
    set cell [get_cells $driver]
    set current [get_property $cell ref_name]
    unset_dont_touch $cell
    foreach master [lsort -unique [concat $clock_cells $current]] {
      replace_cell $cell $master
      lassign [tap_sinks $driver] top slices
      puts $handle [format "%s %s %s %d %d %s %s" $tap $driver $master [expr {$master eq $current}] \
        [llength $top] [range_of $top] [range_of $slices]]
    }
    replace_cell $cell $current
  }
  puts $handle "end"
  close $handle
  file rename -force $build/8_eco_taps_$corner.txt.part $build/8_eco_taps_$corner.txt
  exit
}

# CHOICE
# Each corner's spread for a choice of sizes is the latest minus the least
# register over all taps, slices' registers included.
proc slice_insertion {path clock} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line "^sinks $clock flops \\d+ \\S+ (\\S+) " $text -> mean] || ![string match *\nend* $text]} {
    error "clock change order: no mean insertion of $clock flops in $path"
  }
  return $mean
}

set options [dict create]
foreach corner {SS FF} {
  set inner [slice_insertion $::env(SLICE_CLOCKS_$corner) $scan_main_clock]
  set handle [open $build/8_eco_taps_$corner.txt]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {[lindex $lines end] ne "end"} {
    error "clock change order: $build/8_eco_taps_$corner.txt ends early"
  }
  foreach line [lrange $lines 1 end-1] {
    if {[llength $line] != 9} {
      error "clock change order: unread line '$line'"
    }
    lassign $line tap driver master current count top_min top_max slice_min slice_max
    set low {}
    set high {}
    if {$top_min ne "-"} { lappend low $top_min; lappend high $top_max }
    if {$slice_min ne "-"} { lappend low [expr {$slice_min + $inner}]; lappend high [expr {$slice_max + $inner}] }
    dict set options $tap $master driver $driver
    dict set options $tap $master current $current
    dict set options $tap $master $corner [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
  }
}

proc spread {choice} {
  global options
  set worst 0
  foreach corner {SS FF} {
    set low {}
    set high {}
    dict for {tap master} $choice {
      lassign [dict get $options $tap $master $corner] least latest
      lappend low $least
      lappend high $latest
    }
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$high] - [tcl::mathfunc::min {*}$low])}]
  }
  return $worst
}

set taps [dict keys $options]
set now [dict create]
foreach tap $taps {
  dict for {master option} [dict get $options $tap] {
    if {[dict get $option current]} { dict set now $tap $master }
  }
}

# Every choice is tried; among those within 0.1 ps of the best, the one with
# the fewest changed cells stands.
proc search {index choice} {
  global taps options now best best_spread best_changes
  if {$index == [llength $taps]} {
    set value [spread $choice]
    set changes 0
    dict for {tap master} $choice {
      if {$master ne [dict get $now $tap]} { incr changes }
    }
    if {$value < $best_spread - 0.1 || ($value < $best_spread + 0.1 && $changes < $best_changes)} {
      set best $choice
      set best_spread $value
      set best_changes $changes
    }
    return
  }
  set tap [lindex $taps $index]
  foreach master [dict keys [dict get $options $tap]] {
    search [expr {$index + 1}] [dict replace $choice $tap $master]
  }
}
set best $now
set best_spread [spread $now]
set best_changes 0
set now_spread $best_spread
search 0 [dict create]
puts [format "clock change order: spread %.1f ps as routed, %.1f ps with the best sizes" $now_spread $best_spread]

# EDITS
# A choice that gains less than 1 ps on the larger spread leaves the layout as
# routed.
set clock_eco_gain 1.0
set routed_hold_margin $hold_margin
set changed {}
if {$now_spread - $best_spread >= $clock_eco_gain} {
  source $::env(TOOL_HOOKS)/routed_edits.tcl
  routed_edits_begin
  dict for {tap master} $best {
    set driver [dict get $options $tap $master driver]
    if {$master eq [dict get $now $tap]} continue
    set cell [get_cells $driver]
    unset_dont_touch $cell
    replace_cell $cell $master
    set_dont_touch $cell
    lappend changed $driver
    puts "clock change order: tap $tap, $driver [dict get $now $tap] -> $master"
  }
  routed_edits_end $build/8_eco_drc.rpt
} else {
  puts "clock change order: no change"
}
check_placement -verbose

# ROUTED CLOCK
source flow/lightship_axi/clock_groups.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
read_spef $build/8_eco.spef
report_clock_groups $build/8_eco_clock.rpt
set tap_nets {}
dict for {tap driver} [tap_drivers] {
  lappend tap_nets [[[$block findInst $driver] findITerm Y] getNet]
}
report_taps $tap_nets SS
report_taps $tap_nets FF
report_worst_slack -max
report_worst_slack -min
save_stage 8_eco
