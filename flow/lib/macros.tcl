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
