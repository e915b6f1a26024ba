# Ports of each group in turn along one edge, west to east or south to north,
# on tracks of the layer, with a gap of a few tracks between groups.
proc place_edge_pins {edge layer groups {gap_tracks 8}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set pitch [expr {[$tech_layer getPitch] / double($dbu)}]
  set offset [expr {[$tech_layer getOffset] / double($dbu)}]

  set ports {}
  foreach group $groups {
    set members {}
    foreach pattern $group {
      foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
        if {[lsearch -exact $members $name] < 0} { lappend members $name }
      }
    }
    if {[llength $members] == 0} { error "pin group {$group} matches no port" }
    lappend ports $members
  }

  if {$edge in {north south}} {
    set low [expr {[$die xMin] / double($dbu)}]
    set high [expr {[$die xMax] / double($dbu)}]
  } else {
    set low [expr {[$die yMin] / double($dbu)}]
    set high [expr {[$die yMax] / double($dbu)}]
  }
  set slots 0
  foreach members $ports { incr slots [llength $members] }
  set tracks [expr {int(($high - $low - 2.0) / $pitch)}]
  set free [expr {$tracks - ([llength $ports] - 1) * $gap_tracks}]
  set step [expr {max(1, $free / $slots)}]
  if {$step < 2} { error "$edge edge: $slots pins do not fit on $layer" }

  set track [expr {int(ceil(($low + 1.0 - $offset) / $pitch))}]
  set depth [expr {4 * $width}]
  foreach members $ports {
    foreach name $members {
      set along [expr {$offset + $track * $pitch}]
      switch $edge {
        north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width $depth] }
        south { set location [list $along [expr {[$die yMin] / double($dbu)}]]; set size [list $width $depth] }
        east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list $depth $width] }
        west  { set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size [list $depth $width] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      incr track $step
    }
    incr track [expr {$gap_tracks - $step}]
  }
}
