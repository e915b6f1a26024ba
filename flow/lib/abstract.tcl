# Behind a clock tree the port budgets count from the mean arrival, and the
# model carries the tree's insertion delay for the top to balance against.
set stage_in $::env(ABSTRACT_STAGE)
set ::clock_tree_built [expr {[scan $stage_in %d] >= 6}]
set routed [expr {[scan $stage_in %d] >= 8}]

# VIEW CONSTRAINTS
# The mode's SDC with the files it sources, less its driving cells: the level
# above drives the pins with its own cells, and a driving cell on the clock
# port would be counted into every arc of the model.
proc without_drivers {path} {
  set text ""
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
      append text [without_drivers $inner]
    } elseif {![string match *set_driving_cell* $line]} {
      append text "$line\n"
    }
  }
  close $handle
  return $text
}
source flow/$::env(LEVEL)/setup.tcl
file mkdir $build/abstract
set sdc_override $build/abstract/${design}_view_[lindex $corners 0].sdc
set handle [open $sdc_override w]
puts -nonewline $handle [without_drivers $sdc]
close $handle
source flow/lib/session.tcl
set corner [lindex $corners 0]

# SLICE VIEWS
# A top binds its slices' views of the session's corner to the abstract in
# the database.
if {[info exists slice_views]} {
  read_liberty -corner $corner [dict get $slice_views $corner]
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  # The timer takes the extracted wires from the SPEF, which OpenROAD and the
  # router both read.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/abstract/${design}_$corner.spef
  read_spef $build/abstract/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

# The top's mean arrival depends on the slices' clock pin loads, so its
# constraints are read again once the views and wires are in.
if {[info exists slice_views]} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# TIMING MODEL
# One corner is loaded, so the model carries that corner's delays alone.
write_timing_model -scene $corner -library_name ${design}_$corner $build/abstract/${design}_$corner.lib

# OUTLINE AND PIN ORDER
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef

  # The top places the slice's southern copies mirrored about the x axis.
  if {$design eq "port_slice"} {
    set handle [open $build/abstract/$design.lef]
    set text [read $handle]
    close $handle
    if {![regsub {(\n\s*SYMMETRY)[^;]*;} $text "\\1 X ;" text]} {
      regsub "(\n\\s*SIZE\[^;\]*;)" $text "\\1\n  SYMMETRY X ;" text
    }
    set handle [open $build/abstract/$design.lef w]
    puts -nonewline $handle $text
    close $handle
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set order {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set edge [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : [$box xMin] <= [$die xMin] ? "west" : "east"}]
    lappend order [list $edge $x $y [$bterm getName] [[lindex [$bterm getBPins] 0] getBoxes]]
  }
  set handle [open $build/abstract/$design.pins w]
  puts $handle [format "%-6s %10s %10s %-6s %s" edge x_um y_um layer port]
  set order [lsort -index 0 [lsort -real -index 2 [lsort -real -index 1 $order]]]
  foreach pin $order {
    lassign $pin edge x y name boxes
    set layer [[[lindex $boxes 0] getTechLayer] getName]
    puts $handle [format "%-6s %10.3f %10.3f %-6s %s" $edge $x $y $layer $name]
  }
  close $handle
}
