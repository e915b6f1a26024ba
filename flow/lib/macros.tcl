# Instances of the level's macros, found by master.
proc macro_instances {} {
  global macros
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macros} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The input ports whose data reach a pin within a few register stages.
proc source_ports {pin {stages 4}} {
  set ports {}
  set frontier [list $pin]
  for {set stage 0} {$stage < $stages && [llength $frontier]} {incr stage} {
    set next {}
    foreach start [get_fanin -to $frontier -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        lappend ports [get_full_name $start]
      } else {
        foreach data [get_pins -of_objects [$start instance] -filter "direction == input"] {
          if {![get_property $data is_clock]} { lappend next $data }
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  return [lsort -unique $ports]
}

# Puts a macro with its lower left corner at x y (um), in the orientation given.
proc put_macro {inst x y orient} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus PLACED
}

# The clock gate that drives each macro clock pin, as {macro pin gate}.
proc macro_clock_gates {} {
  set found {}
  foreach inst [macro_instances] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_clock]} continue
      set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
      set gate ""
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} { set gate [$driver getInst] }
      }
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
      }
      lappend found [list $inst $iterm $gate]
    }
  }
  return $found
}

# Puts each macro's clock gates outside its halo, level with the pins they drive.
proc place_macro_clock_gates {clearance} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach entry [macro_clock_gates] {
    lassign $entry macro iterm gate
    set box [$macro getBBox]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - round($clearance * $dbu) - $width}]
    } else {
      set x [expr {[$box xMax] + round($clearance * $dbu)}]
    }
    $gate setLocation $x [expr {$pin_y - $height / 2}]
    $gate setPlacementStatus PLACED
    puts [format "gates: %s beside %s/%s at %.3f %.3f" [$gate getName] [$macro getName] \
      [[$iterm getMTerm] getName] [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  }
}
