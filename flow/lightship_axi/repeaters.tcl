set stage_in 3_stitch
source flow/lightship_axi/session.tcl
source flow/lib/save.tcl
source flow/lib/reports.tcl
source flow/lightship_axi/spine.tcl

# PLANNED BUS REPEATERS
# The spine's buses get the repeaters of the bus plan (floorplan note, *Spine
# buses*) before any stock repair: a repeater_cell every repeater_stage um at
# most along each bus, in the spine's rows, and the bus held to its layers.
# The stock repair then sizes drivers and mends what is left.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine [spine_bounds]
set spine_low [lindex $spine 0]
set spine_high [lindex $spine 1]
set row_low [expr {$spine_low + $repeater_edge}]
set row_high [expr {$spine_high - $repeater_edge}]
set repeater_master [[ord::get_db] findMaster $repeater_cell]

# BUS NETS
# A bus net is found by its pins: a signal net of at most bus_fanout sinks
# whose sinks lie further than one stage from its driver. Nets of more sinks
# (resets, enables, test pins) get fanout trees from the stock repair. Each is named after the bus of its ends: the
# slice pin, station or master port register that it reaches, directly or
# through one gate.
proc pin_xy {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc bus_of_name {inst pin} {
  if {[[$inst getMaster] isBlock]} {
    foreach {pattern bus} {ar_* AR aw_req* AW aw_credit AW w_out* W w_release W r_in* R b_in* B cfg_* ring
      mbist_* BIST scan_* scan rst_n reset} {
      if {[string match $pattern $pin]} { return $bus }
    }
    return other
  }
  set name [$inst getName]
  foreach {pattern bus} {*ar_data* AR *ar_out* AR *ar_credit* AR *u_ar_* AR *aw_data* AW *aw_out* AW *aw_credit* AW
    *u_aw_* AW *w_east* W *u_w_* W *w_release* W *r_out* R *b_out* B *mbist* BIST *ring* ring *reset* reset} {
    if {[string match $pattern $name]} { return $bus }
  }
  return ""
}

proc bus_of_net {net} {
  set guess ""
  foreach iterm [$net getITerms] {
    set bus [bus_of_name [$iterm getInst] [[$iterm getMTerm] getName]]
    if {$bus ne ""} { return $bus }
  }
  # One gate further: the gate's other nets.
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set far [$other getNet]
      if {$far eq "NULL" || $far eq $net || [$far isSpecial]} continue
      if {[$far getSigType] ne "SIGNAL"} continue
      foreach iterm2 [$far getITerms] {
        set bus [bus_of_name [$iterm2 getInst] [[$iterm2 getMTerm] getName]]
        if {$bus ne ""} { return $bus }
      }
    }
  }
  # Further on: the first named register or block pin in the net's fan-out
  # cone, up to eight gates on (the arbiters' grant multiplexers have only
  # numbered gates between their queues and their output registers).
  set frontier [list $net]
  set seen 0
  for {set depth 0} {$depth < 8 && [llength $frontier] && $seen < 400} {incr depth} {
    set next {}
    foreach far $frontier {
      foreach iterm [$far getITerms] {
        if {![$iterm isInputSignal]} continue
        incr seen
        set inst [$iterm getInst]
        set bus [bus_of_name $inst [[$iterm getMTerm] getName]]
        if {$bus ne ""} { return $bus }
        if {[[$inst getMaster] isSequential]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set frontier $next
  }
  return other
}

set bus_nets {}
set slice_chain_ends {}
set fanout_nets 0
set fanout_forecast 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  # FANOUT TREES
  # Nets of more than bus_fanout sinks are left to the stock repair, which
  # builds their trees; the plan forecasts a buffer for every tree_fanout
  # sinks beyond the first group.
  set loads [llength [$net getITerms]]
  if {$loads - 1 > $bus_fanout} {
    incr fanout_nets
    incr fanout_forecast [expr {int(ceil(($loads - 1) / double($tree_fanout))) - 1}]
  }
  set driver ""
  set sinks {}
  set chain_end ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
    if {[[[$iterm getInst] getMaster] isBlock] && [regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
      set chain_end $iterm
    }
  }
  if {$chain_end ne ""} {
    lappend slice_chain_ends $chain_end
    continue
  }
  if {$driver eq "" || ![llength $sinks] || [llength $sinks] > $bus_fanout} continue
  if {[[[$driver getInst] getMaster] getType] ne "CORE" && ![[[$driver getInst] getMaster] isBlock]} continue
  lassign [pin_xy $driver] xd yd
  set reach 0
  set placed {}
  foreach sink $sinks {
    lassign [pin_xy $sink] xs ys
    lappend placed [list $sink $xs $ys]
    set reach [expr {max($reach, abs($xs - $xd) + abs($ys - $yd))}]
  }
  if {$reach <= min($repeater_stage, $weak_reach)} continue
  lappend bus_nets [list $net $driver $xd $yd $placed]
}

# CHAINS
# The sinks on each side of the driver form a chain along the spine. With n
# repeaters on a side, they stand evenly at (k / (n + 1)) of the way to the
# farthest sink, k = 1..n, at the sinks' mean height within the spine's rows;
# each sink hangs on the stage whose span holds it.
proc legal_y {y} {
  global row_low row_high
  expr {min(max($y, $row_low), $row_high)}
}

# A driver weaker than the repeater (a flop, a gate of drive 1 to 3, a slice
# pin with its 23 fF limit) reaches weak_reach um at most: beyond that it is
# made stronger, or a repeater stands beside it and drives the net.
proc strong {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {![$master isBlock] && [regexp {x([4-9]|[1-9][0-9])f?_ASAP7} [$master getName]]}
}

# A weak gate or flop is first given the smallest size of its kind with a
# drive of 4 or more; a slice pin, or a cell with no such size, gets the
# repeater beside it.
proc stronger {iterm} {
  global sized
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_.*)$} [$master getName] -> base drive fraction fast suffix]} {
    return 0
  }
  foreach size {4 5 6 8} {
    foreach variant [list x$size x${size}f] {
      set candidate [[ord::get_db] findMaster $base$variant$suffix]
      if {$candidate ne "NULL" && [$candidate getWidth] > 0} {
        replace_cell [$inst getName] [$candidate getName]
        incr sized
        return 1
      }
    }
  }
  return 0
}

proc add_repeater {net x y bus {in_spine 1}} {
  global block repeater_master dbu count per_bus touched
  set name [format "bus_repeater_%d" $count]
  set inst [odb::dbInst_create $block $repeater_master $name]
  set out [odb::dbNet_create $block [format "bus_net_%d" $count]]
  incr count
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  if {$in_spine} { set y [legal_y $y] }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::planned_places [list $name $x $y]
  lappend touched $out
  dict incr per_bus $bus
  return $out
}

set count 0
set planned_places {}
set launched 0
set sized 0
set per_bus [dict create]
set touched {}
foreach entry $bus_nets {
  lassign $entry net driver xd yd placed
  set bus [bus_of_net $net]
  lappend touched $net
  set reach 0.0
  foreach item $placed {
    lassign $item sink xs ys
    set reach [expr {max($reach, abs($xs - $xd) + abs($ys - $yd))}]
  }
  if {![strong $driver] && $reach > $weak_reach && ![stronger $driver]} {
    set launch [add_repeater $net $xd $yd $bus]
    incr launched
    foreach item $placed {
      set sink [lindex $item 0]
      $sink disconnect
      $sink connect $launch
    }
    set net $launch
  }
  foreach side {west east} {
    set group [lmap item $placed {
      lassign $item sink xs ys
      if {($side eq "west") != ($xs < $xd)} continue
      set item
    }]
    if {![llength $group]} continue
    set reach 0.0
    set reach_x 0.0
    set y_sum 0.0
    foreach item $group {
      lassign $item sink xs ys
      set reach [expr {max($reach, abs($xs - $xd) + abs($ys - $yd))}]
      set reach_x [expr {max($reach_x, abs($xs - $xd))}]
      set y_sum [expr {$y_sum + $ys}]
    }
    set repeaters [expr {int(ceil($reach / $repeater_stage)) - 1}]
    if {$repeaters < 1 || $reach_x < $repeater_stage / 2.0} continue
    set step [expr {$reach_x / ($repeaters + 1)}]
    set sign [expr {$side eq "west" ? -1 : 1}]
    set y [expr {$y_sum / [llength $group]}]
    set stage_nets [list $net]
    for {set k 1} {$k <= $repeaters} {incr k} {
      lappend stage_nets [add_repeater [lindex $stage_nets end] [expr {$xd + $sign * $k * $step}] $y $bus]
    }
    foreach item $group {
      lassign $item sink xs ys
      set stage [expr {min($repeaters, int(abs($xs - $xd) / $step))}]
      if {$stage == 0} continue
      $sink disconnect
      $sink connect [lindex $stage_nets $stage]
    }
  }
}

# SLICE CHAINS
# The slices' chains carry shift data alone, and their ports stand at the
# north end of the east edge, up to 650 um from the slices' scan pins. Their
# nets keep out of the spine, which the buses fill: each crosses its slice to
# the slice's edge row, runs along the row to the middle of the east end, and
# turns there to its port buffer. A repeater stands above the slice pin and
# one at the turn, with at most repeater_stage between any two.
set core [$block getCoreArea]
set edge_rows [dict create \
  R0 [expr {[$core yMax] / double($dbu) - $edge_row / 2}] \
  MX [expr {[$core yMin] / double($dbu) + $edge_row / 2}]]
set east_column 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set east_column [expr {max($east_column, [[$inst getBBox] xMax])}] }
}
set turn_x [expr {($east_column / double($dbu) + [[$block getDieArea] xMax] / double($dbu)) / 2.0}]
set chain_nets 0
foreach chain_end $slice_chain_ends {
  set net [$chain_end getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {$iterm ne $chain_end} { set buffer $iterm }
  }
  if {[llength [$net getITerms]] != 2 || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
    error "[$net getName]: a slice scan pin must meet its port buffer alone"
  }
  set row_y [dict get $edge_rows [[$chain_end getInst] getOrient]]
  set pin_x [lindex [pin_xy $chain_end] 0]
  set port_y [lindex [pin_xy $buffer] 1]
  set stages [expr {max(1, int(ceil(($turn_x - $pin_x) / $repeater_stage)))}]
  set places {}
  for {set k 0} {$k <= $stages} {incr k} {
    lappend places [list [expr {$pin_x + $k * ($turn_x - $pin_x) / $stages}] $row_y]
  }
  set stages [expr {int(ceil(abs($port_y - $row_y) / $repeater_stage))}]
  for {set k 1} {$k < $stages} {incr k} {
    lappend places [list $turn_x [expr {$row_y + $k * ($port_y - $row_y) / $stages}]]
  }
  lappend touched $net
  if {[$chain_end isOutputSignal]} {
    set far $buffer
  } else {
    # The port buffer drives the stage to the turn, so it is first given the
    # repeater's cell.
    replace_cell [[$buffer getInst] getName] $repeater_cell
    incr sized
    set far $chain_end
    set places [lreverse $places]
  }
  $far disconnect
  foreach place $places {
    set net [add_repeater $net {*}$place scan 0]
  }
  $far connect $net
  incr chain_nets
}
puts "slice chains: $chain_nets nets through the edge rows, turning at x [format %.1f $turn_x] um"

# LAYERS
# Every bus net, the planned stages' own nets among them, stays on the bus
# layers; ways into pins may leave them.
source $::env(TOOL_HOOKS)/net_layers.tcl
hold_net_layers $touched $bus_layers

# ROWS
# The repeaters are legalized into the rows near their planned places,
# and keep their cell through the stock repair.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match bus_repeater_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

set out [open $build/3_repeaters_plan.rpt w]
puts $out [format "bus_nets %d" [llength $bus_nets]]
puts $out [format "repeaters %d" $count]
puts $out [format "launch_repeaters %d" $launched]
puts $out [format "sized_drivers %d" $sized]
puts $out [format "fanout_nets %d" $fanout_nets]
puts $out [format "fanout_forecast %d" $fanout_forecast]
puts $out [format "plan_total %d" [expr {$count + $fanout_forecast}]]
dict for {bus n} $per_bus {
  puts $out [format "bus %s %d" $bus $n]
}
close $out

# PLANNED PLACES
# Each repeater's planned place (lower left corner, um), which the
# legalization and every later stage may move it from; the repeater move
# report compares the final layout with it.
set out [open $build/3_repeaters_planned.txt w]
puts $out "repeater x_um y_um"
foreach place $planned_places {
  lassign $place name x y
  puts $out [format "%s %.3f %.3f" $name $x $y]
}
puts $out end
close $out
puts "planned repeaters: $count on [llength $bus_nets] bus nets ([join [dict values $per_bus] { }])"
estimate_parasitics -placement
report_stage 3_repeaters
save_stage 3_repeaters
