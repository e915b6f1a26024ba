set stage_in 3_global
source flow/lightship_axi/session.tcl
source flow/lib/save.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc center {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# SCAN FLOPS BY CLOCK
set end_clock_flops {}
foreach cell [all_registers -clock $scan_end_clock -cells] {
  dict set end_clock_flops [string map {\\ {}} [get_full_name $cell]] 1
}
set flops {}
set end_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set entry [list $inst {*}[center [$inst getBBox]]]
  if {[dict exists $end_clock_flops [string map {\\ {}} [$inst getName]]]} {
    lappend end_flops $entry
  } else {
    lappend flops $entry
  }
}
set total [expr {[llength $flops] + [llength $end_flops]}]
puts "scan: [llength $flops] flops on $scan_main_clock, [llength $end_flops] on $scan_end_clock, $total in all"

# CHAIN REGIONS
# Equal counts in strips west to east. The end clock's flops join the chain
# whose strip is nearest them, which takes fewer main flops in turn.
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count)}]
}
set end_x 0.0
foreach entry $end_flops { set end_x [expr {$end_x + [lindex $entry 1]}] }
set end_x [expr {[llength $end_flops] ? $end_x / [llength $end_flops] : 0.0}]
set flops [lsort -real -index 1 $flops]
set end_chain [expr {$scan_chain_count - 1}]
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  incr start [lindex $lengths $chain]
  if {$start >= [llength $flops] || [lindex $flops [expr {$start - 1}] 1] >= $end_x} {
    set end_chain $chain
    break
  }
}
set members {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == $end_chain} { set count [expr {$count - [llength $end_flops]}] }
  lappend members [lrange $flops $start [expr {$start + $count - 1}]]
  incr start $count
}

# ORDER
# A serpentine through columns of the region, from the column nearest the
# scan input, up one column and down the next.
proc serpentine {entries from_x strip} {
  if {![llength $entries]} { return {} }
  set xs [lmap entry $entries {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set columns [dict create]
  foreach entry $entries {
    dict lappend columns [expr {int(([lindex $entry 1] - $low) / $strip)}] $entry
  }
  set keys [lsort -integer [dict keys $columns]]
  if {abs($from_x - $high) < abs($from_x - $low)} { set keys [lreverse $keys] }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -real -index 2 [dict get $columns $key]]
    if {!$upward} { set column [lreverse $column] }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

# Flops behind one clock gate share its branch of the tree, and neighbours on
# one branch need little hold repair on their scan inputs. Each gate's flops
# therefore follow each other, the gates taken by their mean x from the scan
# input on, and each group in its own serpentine. Ordered by place alone, the
# W skid's 28 gated entries gave 1,500 scan inputs that missed hold.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}

proc order_chain {entries from_x strip} {
  set groups [dict create]
  foreach entry $entries {
    dict lappend groups [clock_group [lindex $entry 0]] $entry
  }
  set centres {}
  dict for {name members} $groups {
    set x 0.0
    foreach entry $members { set x [expr {$x + [lindex $entry 1]}] }
    lappend centres [list $name [expr {abs($x / [llength $members] - $from_x)}]]
  }
  set order {}
  set at $from_x
  foreach centre [lsort -real -index 1 $centres] {
    set part [serpentine [dict get $groups [lindex $centre 0]] $at $strip]
    lappend order {*}$part
    set at [lindex $part end 1]
  }
  return $order
}

# A chain must not end on a synchronizer, whose output would then also reach
# scan_out; the last such flop trades places with the nearest one before it.
proc clear_end {order} {
  set last [expr {[llength $order] - 1}]
  if {![string match *_sync.* [[lindex $order $last 0] getName]]} { return $order }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *_sync.* [[lindex $order $index 0] getName]]} {
      set moved [lindex $order $index]
      set order [lreplace $order $index $index [lindex $order $last]]
      return [lreplace $order $last $last $moved]
    }
  }
  error "every flop of the chain is a synchronizer"
}

# PORT ENDS
# The scan input's own buffer leads the chain, or a new one if the port had
# no load. The RTL ties the scan outputs low, so the output's buffer drops its
# tie and takes the chain's last QN instead.
set buffer_master [$db findMaster $port_buffer]
proc chain_input {chain} {
  global block buffer_master
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master input_scan_in_$chain]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$buffer findITerm Y] connect $output
  lassign [center [$port getBBox]] x y
  place_at $buffer [expr {$x - 2.0}] $y
  return $output
}

proc remove_tie {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
  }
  odb::dbNet_destroy $net
}

proc chain_output {chain net} {
  global block buffer_master
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      set tie [$input getNet]
      $input disconnect
      $input connect $net
      remove_tie $tie
      return
    }
  }
  set tie $port_net
  $port disconnect
  set port_net [odb::dbNet_create $block scan_out_${chain}_port]
  $port connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master output_scan_out_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [center [$port getBBox]] x y
  place_at $buffer [expr {$x - 2.0}] $y
  remove_tie $tie
}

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

# STITCHING
# SDFH has only QN, so every stage inverts; the map keeps the parity.
set lockup_master [$db findMaster $scan_lockup_cell]
if {$lockup_master eq "NULL"} { error "no lockup cell $scan_lockup_cell" }
set main_clock_net [[$block findBTerm $scan_main_clock] getNet]
set map [open $build/3_stitch_chains.txt w]
puts $map [format "%-5s %-6s %-8s %-8s %-9s %-8s %s" chain index x_um y_um clock inverted instance]

proc link {entries previous chain index clock inverted} {
  upvar $index position
  upvar $inverted parity
  global map
  foreach entry $entries {
    lassign $entry inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    puts $map [format "%-5d %-6d %-8.2f %-8.2f %-9s %-8d %s" $chain $position $x $y $clock $parity [$inst getName]]
    set previous [output_net $inst QN]
    set parity [expr {!$parity}]
    incr position
  }
  return $previous
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port_index [expr {$scan_first_chain + $chain}]
  set in_x [lindex [center [[$block findBTerm "scan_in\[$port_index\]"] getBBox]] 0]
  set order [order_chain [lindex $members $chain] $in_x $scan_strip]
  set previous [chain_input $port_index]
  set inverted 0
  set index 0
  set clock $scan_main_clock

  # The one change of clock, at the chain's end: a latch open while the main
  # clock is low holds the last main flop's bit for half a cycle.
  if {$chain == $end_chain && [llength $end_flops]} {
    set previous [link $order $previous $port_index index $clock inverted]
    set last_x [expr {[llength $order] ? [lindex $order end 1] : $in_x}]
    set order [clear_end [order_chain $end_flops $last_x $scan_strip]]
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_$port_index]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $main_clock_net
    set previous [odb::dbNet_create $block scan_lockup_${port_index}_q]
    [$latch findITerm Q] connect $previous
    lassign [lindex $order 0] first x y
    place_at $latch $x $y
    puts $map [format "%-5d %-6s %-8.2f %-8.2f %-9s %-8d %s" $port_index lockup $x $y $scan_main_clock $inverted [$latch getName]]
    set clock $scan_end_clock
  } else {
    set order [clear_end $order]
  }
  set previous [link $order $previous $port_index index $clock inverted]
  chain_output $port_index $previous
  puts $map [format "%-5d %-6s %-8s %-8s %-9s %-8d %s" $port_index out - - $clock $inverted "scan_out\[$port_index\]"]
  puts "scan: chain $port_index has $index flops, [expr {$chain == $end_chain ? "ending on $scan_end_clock" : "on $scan_main_clock"}], scan_out [expr {$inverted ? "inverted" : "true"}]"
}
close $map
global_connect

save_stage 3_stitch
