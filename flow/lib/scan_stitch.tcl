set stage_in 3_global
source flow/lib/session.tcl
source flow/lib/save.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc center {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# SCAN FLOPS BY CLOCK
# Only the end clock's flops come after the lockup latch, so each flop is
# sorted by the clock that reaches it.
set end_clock_flops {}
foreach cell [all_registers -clock $scan_end_clock -cells] {
  dict set end_clock_flops [string map {\\ {}} [get_full_name $cell]] 1
}
set flops {}
set end_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [center [$inst getBBox]] x y
  set entry [list $inst $x $y]
  if {[dict exists $end_clock_flops [string map {\\ {}} [$inst getName]]]} {
    lappend end_flops $entry
  } else {
    lappend flops $entry
  }
}
set total [expr {[llength $flops] + [llength $end_flops]}]
puts "scan: [llength $flops] flops on the main clock, [llength $end_flops] on $scan_end_clock, $total in all"

# CHAIN REGIONS
# The chains split the slice into strips west to east, of equal counts. The
# chain nearest the end clock's flops takes them last, behind its lockup latch.
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count)}]
}
set end_x 0.0
foreach entry $end_flops { set end_x [expr {$end_x + [lindex $entry 1]}] }
set end_x [expr {[llength $end_flops] ? $end_x / [llength $end_flops] : 0.0}]
set flops [lsort -real -index 1 $flops]
set members {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend members [lrange $flops $start [expr {$start + [lindex $lengths $chain] - 1}]]
  incr start [lindex $lengths $chain]
}
set end_chain 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set region [lindex $members $chain]
  if {[llength $region] && [lindex $region end 1] >= $end_x} { set end_chain $chain; break }
  set end_chain $chain
}

# The end chain gives up as many main-clock flops as it takes end flops, and
# the chains beyond it each pass their westmost ones on to the east.
set members {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == $end_chain} { set count [expr {$count - [llength $end_flops]}] }
  lappend members [lrange $flops $start [expr {$start + $count - 1}]]
  incr start $count
}

# ORDER
# A serpentine through strips of the region, starting at the strip nearest
# the chain's scan input, up one strip and down the next.
proc serpentine {entries from_x strip} {
  if {![llength $entries]} { return {} }
  set xs [lmap entry $entries {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set strips [dict create]
  foreach entry $entries {
    dict lappend strips [expr {int(([lindex $entry 1] - $low) / $strip)}] $entry
  }
  set keys [lsort -integer [dict keys $strips]]
  if {abs($from_x - $high) < abs($from_x - $low)} { set keys [lreverse $keys] }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -real -index 2 [dict get $strips $key]]
    if {!$upward} { set column [lreverse $column] }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

# STITCHING
# SDFH has only QN, so each flop hands on the complement of what it holds and
# the chain inverts at every stage; the map below records the parity.
set lockup_master [$db findMaster $scan_lockup_cell]
if {$lockup_master eq "NULL"} { error "no lockup cell $scan_lockup_cell" }
set main_clock_net [[$block findBTerm $scan_main_clock] getNet]
set map [open $build/3_stitch_chains.txt w]
puts $map [format "%-5s %-6s %-8s %-8s %-9s %-8s %s" chain index x_um y_um clock inverted instance]

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc input_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Drops the cells that only drove a net of constant value, back to the tie.
proc remove_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {![llength [$input getBTerms]] && [input_sinks $input] == 0} {
        remove_constant_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} { error "no scan ports for chain $chain" }
  set in_x [lindex [center [$in_term getBBox]] 0]
  set order [serpentine [lindex $members $chain] $in_x $scan_strip]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $in_term connect $previous
  }
  set inverted 0
  set index 0
  set clock $scan_main_clock
  foreach entry $order {
    lassign $entry inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    puts $map [format "%-5d %-6d %-8.2f %-8.2f %-9s %-8d %s" $chain $index $x $y $clock $inverted [$inst getName]]
    set previous [output_net $inst QN]
    set inverted [expr {!$inverted}]
    incr index
  }

  # The one change of clock, at the chain's end: a latch open while the main
  # clock is low holds the last main flop's bit for half a cycle.
  if {$chain == $end_chain && [llength $end_flops]} {
    set last_x [expr {[llength $order] ? [lindex $order end 1] : $in_x}]
    set end_order [serpentine $end_flops $last_x $scan_strip]
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $main_clock_net
    set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $previous
    lassign [lindex $end_order 0] first x y
    $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $latch setPlacementStatus PLACED
    puts $map [format "%-5d %-6s %-8.2f %-8.2f %-9s %-8d %s" $chain lockup $x $y $scan_main_clock $inverted [$latch getName]]
    set clock $scan_end_clock
    foreach entry $end_order {
      lassign $entry inst x y
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      puts $map [format "%-5d %-6d %-8.2f %-8.2f %-9s %-8d %s" $chain $index $x $y $clock $inverted [$inst getName]]
      set previous [output_net $inst QN]
      set inverted [expr {!$inverted}]
      incr index
    }
  }

  # The RTL ties the scan outputs low; the port now takes the last QN.
  set old [$out_term getNet]
  $out_term disconnect
  if {$old ne "NULL"} {
    remove_constant_driver $old
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
  }
  $out_term connect $previous
  puts $map [format "%-5d %-6s %-8s %-8s %-9s %-8d %s" $chain out - - $clock $inverted "scan_out\[$chain\]"]
  puts "scan: chain $chain has $index flops, [expr {$chain == $end_chain ? "ending on $scan_end_clock" : "on $scan_main_clock"}], scan_out [expr {$inverted ? "inverted" : "true"}]"
}
close $map
global_connect

save_stage 3_stitch
