# MASTER PORT FENCES
# The master port's registers, and every gate that lies only between them and
# the master port's pins, are held inside the east end. The W skid takes the
# whole east end. The R and B return and the arbiters' output stages are held
# level with the spine: placed by their pins in the corners, they sent their
# buses west through the edge rows under the slices, which overflowed there. Synthesis names gates
# apart from their module, so they are found by their loads and sources. Left
# free, the placer drew the W skid to the middle of the strip, where its read
# multiplexer crowded the spine and the ready inputs missed setup across 250 um
# of wire. Gates with a source elsewhere, such as the arbiters' request
# multiplexers, stay out: drawn into the east end, they took 3,200 nets through
# the spine's mouth. Resets and test pins reach every register and count as
# sources of neither side.
proc sequential {inst} {
  regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

proc combinational {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![sequential $inst] && ![string match TAPCELL* [$master getName]]}
}

# Gates behind the given nets, back through gates alone.
proc gates_behind {nets} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![combinational $inst] || [dict exists $found $inst]} continue
        dict set found $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Gates ahead of the given nets, on through gates alone.
proc gates_ahead {nets} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![combinational $inst] || [dict exists $found $inst]} continue
        dict set found $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Each group is a name, register patterns and the lowest and highest y (um) of
# its fence; the fences run from x_low to the core's east edge.
proc fence_master_port {groups x_low {neutral {*reset_sync.* rst_n cfg_rst_n test_mode scan_en mbist_en m_axi_*}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set owner [dict create]
  set inside_nets [dict create]
  set outside_nets {}
  set source_nets {}
  foreach inst [$block getInsts] {
    if {[combinational $inst] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
    set member ""
    foreach group $groups {
      foreach pattern [lindex $group 1] {
        if {$member eq "" && [string match $pattern [$inst getName]]} { set member [lindex $group 0] }
      }
    }
    if {$member ne ""} { dict set owner $inst $member }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
      if {$member ne ""} { dict lappend inside_nets $member [$iterm getNet] } else { lappend outside_nets [$iterm getNet] }
    }
    if {$member ne ""} continue
    set shared 0
    foreach pattern $neutral {
      if {[string match $pattern [$inst getName]]} { set shared 1 }
    }
    if {$shared} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend source_nets [$iterm getNet] }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
    set shared 0
    foreach pattern $neutral {
      if {[string match $pattern [$bterm getName]]} { set shared 1 }
    }
    if {$shared} continue
    if {[$bterm getIoType] eq "OUTPUT"} { lappend outside_nets [$bterm getNet] } else { lappend source_nets [$bterm getNet] }
  }
  set outside [gates_behind $outside_nets]
  dict for {inst flag} [gates_ahead $source_nets] { dict set outside $inst 1 }

  set core [$block getCoreArea]
  set region_index 0
  foreach group $groups {
    lassign $group name patterns y_low y_high
    set cells [lmap {inst member} $owner { expr {$member eq $name ? $inst : [continue]} }]
    set registers [llength $cells]
    foreach inst [dict keys [gates_behind [dict get $inside_nets $name]]] {
      if {[dict exists $outside $inst] || [dict exists $owner $inst]} continue
      dict set owner $inst $name
      lappend cells $inst
    }
    set region [odb::dbRegion_create $block east_end_$name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_low [expr {max([$core yMin], round($y_low * $dbu))}] \
      [$core xMax] [expr {min([$core yMax], round($y_high * $dbu))}]
    set fence [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $cells {
      $fence addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    puts [format "fence %s: %d registers and %d gates, %.0f um2, y %.2f to %.2f um" $name $registers \
      [expr {[llength $cells] - $registers}] $area $y_low $y_high]
  }
}
