set stage_in 5_detail
source flow/lib/session.tcl
source flow/lib/save.tcl
source flow/lib/reports.tcl
source flow/lib/macros.tcl
set block [ord::get_db_block]

# CLOCK WIRES
# Clock nets run on M5 and M6, well below the platform's clock wire figure.
set_wire_rc -clock -layer M5

# REGISTER FILE CLOCKS
# Each register file port is clocked through a gate of its own beside the
# macro. The tree builder would put those gates' macros on a macro tree of
# their own, clocked well before the flops, so the gates leave the net for the
# build and join the register tree after it.
set gate_clocks {}
foreach entry [macro_clock_gates] {
  lassign $entry macro iterm gate
  set clock_pin [$gate findITerm CLK]
  lappend gate_clocks [list $macro $clock_pin [$clock_pin getNet]]
  $clock_pin disconnect
}
puts "clock: [llength $gate_clocks] register file clock gates held out of the tree"

# TREE
# The skew bound keeps the port registers near the mean arrival, which the port
# budgets count from, and the gated branches close to the free ones.
set tree_args {-root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}}
source $::env(TOOL_HOOKS)/clock_tree.tcl
source flow/lib/lockup_clock.tcl
join_lockup_clocks $scan_lockup_cell

# Each register file's two gates get a buffer of their own beside the nearest
# leaf buffer that drives clock gates, of the same size and on the same net.
# The gates then switch with the slice's other gates, and the macro pins
# behind them come out level with the flops, which sit a gate's delay further
# down the tree. A shared leaf would be slowed by the gates' load.
proc gate_leaf_nets {net} {
  set leaves {}
  set drives_gate 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend leaves {*}[gate_leaf_nets [$out getNet]] }
      }
    } elseif {[string match ICG* $master]} {
      set drives_gate 1
    }
  }
  if {$drives_gate} { lappend leaves $net }
  return $leaves
}
proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set macro_buffers [dict create]
foreach entry $gate_clocks {
  lassign $entry macro clock_pin net
  if {![dict exists $macro_buffers [$macro getName]]} {
    lassign [box_center [[$clock_pin getInst] getBBox]] x y
    set best ""
    set best_distance 1e12
    foreach leaf [gate_leaf_nets $net] {
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} continue
        lassign [box_center [[$driver getInst] getBBox]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} { set best [$driver getInst]; set best_distance $distance }
      }
    }
    if {$best eq ""} { error "no leaf of [$net getName] for [$macro getName]" }
    set name clkbuf_macro_[dict size $macro_buffers]
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    foreach pin [$best getITerms] {
      if {[$pin isInputSignal]} { [$buffer findITerm [[$pin getMTerm] getName]] connect [$pin getNet] }
    }
    set output [odb::dbNet_create $block clknet_macro_[dict size $macro_buffers]]
    $output setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if {[$pin isOutputSignal]} { $pin connect $output }
    }
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    dict set macro_buffers [$macro getName] $output
    puts "clock: [$macro getName] gates on $name beside [$best getName] ([[$best getMaster] getName])"
  }
  $clock_pin connect [dict get $macro_buffers [$macro getName]]
}

# A gate alone would drive its macro pin's 25 fF with an edge of about 300 ps
# and come out 90 ps after the flops, so each gate drives its pin through a
# buffer of its own beside it.
set index 0
foreach entry [macro_clock_gates] {
  lassign $entry macro iterm gate
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_gate_$index]
  set output [odb::dbNet_create $block clknet_gate_$index]
  $output setSigType CLOCK
  set gated [$iterm getNet]
  $iterm disconnect
  $iterm connect $output
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $gated }
    if {[$pin isOutputSignal]} { $pin connect $output }
  }
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
set_propagated_clock [all_clocks]

# PORT BUDGETS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk

# REPAIR
# SLVT is freed for setup alone. Hold waits for the routed clock.
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use
repair_timing -setup -setup_margin 10
set_dont_use *_ASAP7_75t_SL
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_clock
save_stage 6_clock
