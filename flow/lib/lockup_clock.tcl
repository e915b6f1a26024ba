# LOCKUP LATCH CLOCKS
# The tree builder gives each lockup latch a leaf buffer of its own, which it
# leaves about 25 ps ahead of the flops. The latch joins the leaf net of the
# nearest free-running flop on the same clock, so that its clock wire stays
# short, and the lone leaf buffer goes.
proc behind_gate {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|INV)} $master]} { return 0 }
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return 0
}

proc clock_root {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} { return "" }
    set net [[$inst findITerm $input] getNet]
    set driver [$net getFirstOutput]
  }
  return [$net getName]
}

proc join_lockup_clocks {lockup_cell} {
  set block [ord::get_db_block]
  set latches [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $lockup_cell ? $inst : [continue]}
  }]
  foreach latch $latches {
    set pin [$latch findITerm CLK]
    set own_clock [$pin getNet]
    set source [clock_root $own_clock]
    lassign [$latch getLocation] x y
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
      if {$net eq $own_clock || [$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      set flops [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
      }]
      if {![llength $flops] || [behind_gate $net] || [clock_root $net] ne $source} continue
      foreach flop $flops {
        lassign [[$flop getInst] getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} { error "no free leaf net for [$latch getName]" }
    $pin disconnect
    $pin connect $best
    puts [format "clock: %s on %s, %.1f um from its nearest flop" [$latch getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    set loads [lmap iterm [$own_clock getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads]} {
      set leaf [[$own_clock getFirstOutput] getInst]
      puts "clock: removed [$leaf getName], which drove nothing else"
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $own_clock
    }
  }
}
