# SPINE BOUNDS
# The spine's lower and upper edge in um, between the slices' rows.
proc spine_bounds {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spine_low 0
  set spine_high [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] eq "MX"} {
      set spine_low [expr {max($spine_low, [[$inst getBBox] yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [[$inst getBBox] yMin])}]
    }
  }
  list [expr {$spine_low / double($dbu)}] [expr {$spine_high / double($dbu)}]
}

# SPINE CROSSINGS
# Along the spine, every 20 um: the nets whose guides cross that x on each
# horizontal layer, against three quarters of the layer's tracks in the spine.
proc report_spine {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spine_low 0
  set spine_high [[$block getDieArea] yMax]
  set east_column 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    }
    set east_column [expr {max($east_column, [$box xMax])}]
  }
  set step [expr {round(20.0 * $dbu)}]
  set cuts {}
  for {set x [expr {$step / 2}]} {$x < $east_column} {incr x $step} {
    lappend cuts $x
  }
  lappend cuts [expr {$east_column - round(2.0 * $dbu)}]
  set layers {M2 M4 M6}
  set crossing [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni $layers} continue
      set box [$guide getBox]
      if {[$box yMax] < $spine_low || [$box yMin] > $spine_high} continue
      foreach x $cuts {
        if {[$box xMin] < $x && [$box xMax] > $x} {
          dict lappend crossing "$x $layer" [$net getId]
        }
      }
    }
  }
  set tracks [dict create]
  foreach layer $layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    dict set tracks $layer [llength [lmap y [$grid getGridY] {
      if {$y < $spine_low || $y > $spine_high} continue
      set y
    }]]
  }
  set out [open $path w]
  puts $out [format "spine %.2f um high, %.2f to %.2f um" [expr {($spine_high - $spine_low) / double($dbu)}] \
    [expr {$spine_low / double($dbu)}] [expr {$spine_high / double($dbu)}]]
  puts $out "tracks [dict get $tracks M2] [dict get $tracks M4] [dict get $tracks M6]"
  puts $out [format "%8s %6s %6s %6s %6s %8s" x_um M2 M4 M6 nets usage]
  foreach x $cuts {
    set counts {}
    set capacity 0.0
    set all {}
    foreach layer $layers {
      set nets [lsort -unique [expr {[dict exists $crossing "$x $layer"] ? [dict get $crossing "$x $layer"] : {}}]]
      lappend counts [llength $nets]
      lappend all {*}$nets
      set capacity [expr {$capacity + 0.75 * [dict get $tracks $layer]}]
    }
    set total [llength [lsort -unique $all]]
    puts $out [format "%8.1f %6d %6d %6d %6d %7.0f%%" [expr {$x / double($dbu)}] {*}$counts $total \
      [expr {100.0 * [tcl::mathop::+ {*}$counts] / $capacity}]]
  }
  close $out
}
