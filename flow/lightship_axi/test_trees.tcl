# TEST PIN TREES
# The test pins (case_ports) are constants in every mode, so no timing path
# runs through their buffer trees and the setup repair never strengthens them:
# their drivers keep the sizes that the electrical repair gave them at its
# limit on estimated wires. Liberty's slew limit still holds on these nets at
# sign-off, on extracted wires, and at the east end one such net went from
# under the limit on the estimate to 336 ps at SS against 320 when routed.
# Each buffer of these trees is made larger, one size at a time, until no
# load of it sees more than test_tree_slew on the present estimate; the bus
# plan's repeaters, which are fixed, keep their sizes. The timer
# gives a constant net no slew, so the pins' case analysis is lifted while the
# trees are measured and set again after.

set test_tree_sizes {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The buffers and inverters fed from a port, each with its driver pin.
proc test_tree_drivers {port} {
  set drivers {}
  set nets [list [get_nets -of_objects [get_ports $port]]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set inst [get_cells -of_objects $load]
        set ref [get_property $inst ref_name]
        if {[string match BUF* $ref] || [string match INV* $ref]} {
          set out [get_pins -of_objects $inst -filter "direction==output"]
          lappend drivers $out
          lappend next [get_nets -of_objects $out]
        }
      }
    }
    set nets $next
  }
  return $drivers
}

# The worst slew, in ps, at the loads of a driver's net.
proc test_tree_slew {driver} {
  set worst 0.0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $load $property])}]
    }
  }
  return $worst
}

# Lifts the case analysis on the ports, runs the body, and sets it again.
proc without_case {ports body} {
  set values {}
  foreach port $ports {
    set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value in {0 1}} {
      dict set values $port $value
      unset_case_analysis [get_ports $port]
    }
  }
  set code [catch {uplevel 1 $body} result]
  dict for {port value} $values { set_case_analysis $value [get_ports $port] }
  return -code $code $result
}

proc size_test_trees {ports limit} {
  without_case $ports [list size_test_trees_now $ports $limit]
}

proc report_test_trees {ports} {
  without_case $ports [list report_test_trees_now $ports]
}

proc size_test_trees_now {ports limit} {
  set sizes $::test_tree_sizes
  foreach port $ports {
    set resized 0
    set largest 0
    foreach pass {1 2 3} {
      set changed 0
      foreach driver [test_tree_drivers $port] {
        set inst [get_cells -of_objects $driver]
        set ref [get_property $inst ref_name]
        set step [lsearch -exact $sizes $ref]
        if {$step < 0 || $step == [llength $sizes] - 1} continue
        if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
        if {[test_tree_slew $driver] > $limit} {
          replace_cell $inst [lindex $sizes [expr {$step + 1}]]
          incr changed
        }
      }
      incr resized $changed
      if {$changed == 0} break
    }
    puts [format "test tree %s: %d size steps toward %.0f ps" $port $resized $limit]
  }
  report_test_trees_now $ports
}

proc report_test_trees_now {ports} {
  foreach port $ports {
    set worst 0.0
    set count 0
    foreach driver [test_tree_drivers $port] {
      incr count
      set worst [expr {max($worst, [test_tree_slew $driver])}]
    }
    puts [format "test tree %s: %d buffers, worst load slew %.1f ps" $port $count $worst]
  }
}
