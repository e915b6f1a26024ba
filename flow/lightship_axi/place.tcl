# Stages after the scan swap; PLACE_FROM names the first one to run again, and
# the stage before it is read back.
set stages {3_global 4_repair 5_detail 6_route}
set first [expr {[info exists ::env(PLACE_FROM)] ? $::env(PLACE_FROM) : [lindex $stages 0]}]
set start [lsearch -exact $stages $first]
if {$start < 0} {
  error "PLACE_FROM must be one of $stages"
}
set stage_in [expr {$start == 0 ? "2_scan" : [lindex $stages [expr {$start - 1}]]}]
source flow/lib/session.tcl
source flow/lib/save.tcl
source flow/lib/reports.tcl

# The slice's timing views bind to the abstract already in the database.
dict for {corner view} $slice_views {
  read_liberty -corner $corner $view
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform gives M8 and M9 no resistance, which stops the drop analysis;
# these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# GLOBAL PLACEMENT
# Every port gets a buffer first, and the placer puts the slave ports' buffers
# into the edge rows between the die pins and the slice pins.
if {$start <= 0} {
  buffer_ports -inputs -outputs
  global_placement -timing_driven -routability_driven -density $place_density
  estimate_parasitics -placement
  report_stage 3_global
  save_stage 3_global
}

# ELECTRICAL AND SETUP REPAIR
# SLVT is freed for the setup repair alone.
if {$start <= 1} {
  estimate_parasitics -placement
  repair_design
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $dont_use
  repair_timing -setup -setup_margin $setup_margin
  set_dont_use *_ASAP7_75t_SL
  estimate_parasitics -placement
  report_stage 4_repair
  save_stage 4_repair
}

# DETAILED PLACEMENT
if {$start <= 2} {
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  estimate_parasitics -placement
  report_stage 5_detail
  save_stage 5_detail
}

# GLOBAL ROUTE FOR CONGESTION
# Overflow is allowed here, since the congestion itself sizes the spine. A
# quarter of every layer is held back, as the detailed router will not fill it.
if {$start <= 3} {
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion -congestion_report_file $build/6_route_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage 6_route
  save_stage 6_route

  # SPINE CROSSINGS
  # Along the spine, every 20 um: the nets whose guides cross that x on each
  # horizontal layer, against three quarters of the layer's tracks in the spine.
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
  set out [open $build/6_route_spine.rpt w]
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
