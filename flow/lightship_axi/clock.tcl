set stage_in 5_detail
source flow/lightship_axi/session.tcl
source flow/lib/save.tcl
source flow/lib/reports.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK WIRES
set_wire_rc -clock -layer M6

# COLUMNS
# A column's tap stands on the spine's centre line below its two slices' clock
# pins. The east end has a tap of its own at its middle.
set spine_low 0
set spine_high [[$block getDieArea] yMax]
set slice_columns [dict create]
set east_column 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  regexp {(\d+)$} [$inst getName] -> index
  dict lappend slice_columns [expr {$index % 4}] $inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
  set east_column [expr {max($east_column, [$box xMax])}]
}
set spine_middle [expr {($spine_low + $spine_high) / 2.0 / $dbu}]
set die_east [expr {[[$block getDieArea] xMax] / double($dbu)}]
set tap_x [dict create]
foreach column [lsort -integer [dict keys $slice_columns]] {
  set pin [[lindex [dict get $slice_columns $column] 0] findITerm clk]
  set box [$pin getBBox]
  dict set tap_x $column [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
dict set tap_x east [expr {($east_column / double($dbu) + $die_east) / 2.0}]

# TRUNKS
# Each clock reaches its taps through equal paths: a feed from the east edge
# pin to a root halfway between the outer columns, then a branch to each pair
# of columns and one to each column's tap. The east end's branch leaves the
# feed where its way back east is as long as a column's path from there, and
# repeats the column path's stage lengths. Trunk nets run on M6 and M7 at
# twice the spacing, and repeaters stand at most trunk_step apart
# (see the floorplan document for the derivation). A tap buffer drives the
# column's slice clock pins and the top's own sinks nearest it, and the tree
# builder grows the trees below the taps.
proc place_cell {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {name master input x y} {
  global block trunk_nets
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  place_cell $inst $x $y
  return $output
}

# Repeaters from x_from to x_to, at most trunk_step apart, the last at x_to.
proc repeat_to {name master input x_from x_to y} {
  global trunk_step trunk_cells
  set steps [expr {max(1, int(ceil(abs($x_to - $x_from) / $trunk_step)))}]
  set feed $input
  for {set step 1} {$step <= $steps} {incr step} {
    set cell [expr {$step == $steps ? $name : "${name}_$step"}]
    set feed [new_buffer $cell $master $feed [expr {$x_from + $step * ($x_to - $x_from) / $steps}] $y]
    lappend trunk_cells $cell
  }
  return $feed
}

proc build_trunk {port y} {
  global block db tap_x slice_master trunk_cell trunk_cells dbu
  set master [$db findMaster $trunk_cell]
  set trunk_cells {}
  set port_net [[$block findBTerm $port] getNet]

  # Sinks by tap, each the nearest in x.
  set sinks [dict create]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set best ""
    dict for {tap at} $tap_x {
      if {$best eq "" || abs($x - $at) < abs($x - [dict get $tap_x $best])} { set best $tap }
    }
    if {[[$inst getMaster] getName] eq $slice_master} {
      regexp {(\d+)$} [$inst getName] -> index
      set best [expr {$index % 4}]
    }
    dict lappend sinks $best $iterm
  }

  # Branch points along the spine.
  set pin_x [expr {[[[$block findBTerm $port] getBBox] xMin] / double($dbu)}]
  set column_0 [dict get $tap_x 0]
  set column_1 [dict get $tap_x 1]
  set column_2 [dict get $tap_x 2]
  set column_3 [dict get $tap_x 3]
  set east [dict get $tap_x east]
  set root [expr {($column_0 + $column_3) / 2.0}]
  set west_pair [expr {($column_0 + $column_1) / 2.0}]
  set east_pair [expr {($column_2 + $column_3) / 2.0}]
  set path [expr {($pin_x - $root) + ($root - $west_pair) + ($west_pair - $column_0)}]
  set branch [expr {($pin_x + $east - $path) / 2.0}]
  puts [format "clock: %s root %.1f um, pairs %.1f and %.1f um, east branch from %.1f um, path %.1f um" \
    $port $root $west_pair $east_pair $branch $path]

  # FEED
  set feed [repeat_to ${port}_feed $master $port_net $pin_x $branch $y]

  # COLUMNS
  set root_net [repeat_to ${port}_root $master $feed $branch $root $y]
  set pair_nets [dict create]
  dict set pair_nets 0 [repeat_to ${port}_pair_west $master $root_net $root $west_pair [expr {$y - 1.08}]]
  dict set pair_nets 1 [dict get $pair_nets 0]
  dict set pair_nets 2 [repeat_to ${port}_pair_east $master $root_net $root $east_pair [expr {$y - 1.08}]]
  dict set pair_nets 3 [dict get $pair_nets 2]

  # EAST END
  # The same stage lengths as a column's path after the branch. Its cells
  # drive one branch where the column path's drive two, so they are half the
  # size.
  set half [$db findMaster $::trunk_half_cell]
  set east_net [repeat_to ${port}_east_1 $half $feed $branch [expr {$branch + ($branch - $root)}] [expr {$y + 1.08}]]
  set east_net [repeat_to ${port}_east_2 $half $east_net [expr {2 * $branch - $root}] \
    [expr {2 * $branch - $root + ($root - $west_pair)}] [expr {$y + 1.08}]]

  # TAPS
  set taps {}
  foreach tap [list 0 1 2 3 east] {
    if {![dict exists $sinks $tap]} continue
    set x [dict get $tap_x $tap]
    set input [expr {$tap eq "east" ? $east_net : [dict get $pair_nets $tap]}]
    set tap_net [new_buffer ${port}_tap_$tap $master $input $x [expr {$y - 2.16}]]
    foreach iterm [dict get $sinks $tap] {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend taps $tap_net
    lappend trunk_cells ${port}_tap_$tap
    puts "clock: $port tap $tap at [format %.1f $x] um, [llength [dict get $sinks $tap]] sinks"
  }
  foreach name $trunk_cells {
    set_dont_touch [get_cells $name]
    set net [[[$block findInst $name] findITerm A] getNet]
    if {[$net getName] ne [$port_net getName]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
  return $taps
}

# The ring clock runs 4.32 um north of the core clock, apart from it.
# The trunk's rule doubles the spacing alone. The width tables of M6 and M7
# allow 0.032, 0.16, 0.288, 0.416 and 0.544 um, not 0.064, so the router kept a
# rule of double width at the least width and without its spacing: the tree
# was balanced on half the trunk's resistance, and the east end's branch,
# with the most trunk stages, came 12 ps later after routing than the
# western columns. A rule of 0.16 um routed with 36.4 ps of spread.
create_ndr -name clock_trunk -spacing *2
set clock_taps [build_trunk $scan_main_clock $spine_middle]
set ring_taps [build_trunk $scan_end_clock [expr {$spine_middle + 4.32}]]
detailed_placement

# TREES
set tree_args [list -root_buf $trunk_cell -buf_list $clock_cells]
source $::env(TOOL_HOOKS)/clock_tree.tcl
source flow/lib/lockup_clock.tcl
join_lockup_clocks $scan_lockup_cell

# TAP DELAYS
# After routing, the registers of the western columns come out 15 to 20 ps
# ahead of column 3's and the east end's, whose trees are the largest, though
# the builder left every tap's mean within 2 ps. A buffer behind each tap
# named in clock_tap_delays moves its whole tree, slices included, about one
# buffer's delay later.
foreach tap $clock_tap_delays {
  set tap_cell [$block findInst ${scan_main_clock}_tap_$tap]
  set tap_net [[$tap_cell findITerm Y] getNet]
  set delay [odb::dbInst_create $block [$db findMaster $trunk_cell] ${scan_main_clock}_tap_${tap}_delay]
  set delay_net [odb::dbNet_create $block ${scan_main_clock}_tap_${tap}_delay_out]
  $delay_net setSigType CLOCK
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $delay_net
  }
  [$delay findITerm A] connect $tap_net
  [$delay findITerm Y] connect $delay_net
  lassign [$tap_cell getLocation] x y
  $delay setLocation $x [expr {$y - round(0.54 * $dbu)}]
  $delay setPlacementStatus PLACED
  set_dont_touch [get_cells [$delay getName]]
  puts "clock: ${scan_main_clock} tap $tap delayed by [$delay getName]"
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAP ARRIVALS
source flow/lightship_axi/clock_taps.tcl
report_taps [concat $clock_taps $ring_taps] SS
report_clock_latency -include_internal_latency
foreach row [cts::measure -by_clock] { puts "clock: $row" }
source flow/lightship_axi/clock_groups.tcl
report_clock_groups $build/6_tree_clock.rpt
save_stage 6_tree

# PORT BUDGETS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REPAIR
# SLVT is freed for setup alone. Hold waits for the routed clock.
repair_design
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use
repair_timing -setup -setup_margin $clock_setup_margin
set_dont_use *_ASAP7_75t_SL
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_taps [concat $clock_taps $ring_taps] SS
report_stage 6_clock
save_stage 6_clock
