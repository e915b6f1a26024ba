# Both levels' routed netlists, each slice copy with the slice's own parasitics
# under its instance, in one mode a session. Any missed check ends the run
# with an error.
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {SS FF}
set vts {LVT SLVT}
set macros {fakeregfile_64x64}
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "flat timing failed in $::mode: $message"
  exit 1
}

# LIBRARIES
source flow/lib/libraries.tcl

# NETLISTS
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier lightship_axi

# PARASITICS
# The slices keep their hierarchy, which -path needs, and are found by master.
set handle [open $::env(TOP_NETLIST)]
set slices {}
foreach {line name} [regexp -all -inline -line {^\s*port_slice\s+(\S+)} [read $handle]] {
  lappend slices $name
}
close $handle
if {[llength $slices] != 8} {
  error "expected 8 slice instances, found [llength $slices]"
}
with_output_to_variable unread { report_parasitic_annotation }

# The reads are captured for their warnings. OpenROAD's capture runs its body
# in a scope of its own, so each read goes in with its values filled in.
set reads {}
foreach corner $corners {
  lappend reads [list read_spef -corner $corner $::env(TOP_SPEF)]
  foreach inst $slices {
    lappend reads [list read_spef -corner $corner -path $inst $::env(SLICE_SPEF)]
  }
}
with_output_to_variable reader [join $reads "\n"]
puts -nonewline $reader
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts -nonewline $annotation

# ANNOTATION
# Each section of the report is a count line and then one driver a line.
# OpenROAD lists a partly annotated driver's bare loads below it, indented
# once more.
proc annotation_sections {text} {
  set lines [split [string trimright $text "\n"] "\n"]
  set index 0
  set sections {}
  foreach heading {unannotated {partially unannotated}} {
    if {![regexp "^Found (\\d+) $heading drivers\\.\$" [lindex $lines $index] -> count]} {
      fail "annotation report not understood at \"[lindex $lines $index]\""
    }
    incr index
    set drivers {}
    while {[regexp {^( {1,2})(\S+)$} [lindex $lines $index] -> indent name]} {
      if {$indent eq " "} {
        lappend drivers $name
      } elseif {$heading eq "unannotated" || ![llength $drivers]} {
        fail "annotation report not understood at \"[lindex $lines $index]\""
      }
      incr index
    }
    dict set sections $heading [list $count $drivers]
  }
  if {$index != [llength $lines]} {
    fail "annotation report not understood at \"[lindex $lines $index]\""
  }
  return $sections
}

# Before the parasitics are read every driver is unannotated, which gives the
# total. The router counts the first corner's parasitics, and every corner
# reads the same files.
lassign [dict get [annotation_sections $unread] unannotated] total
lassign [dict get [annotation_sections $annotation] unannotated] missing unannotated
lassign [dict get [annotation_sections $annotation] {partially unannotated}] partial partly
if {$missing != [llength $unannotated] || $partial != [llength $partly]} {
  fail "annotation report lists [llength $unannotated] and [llength $partly] drivers against counts of $missing and $partial"
}

# A driver with no load has no wire in the extraction, so only drivers that
# reach a load count as missed. Of the net queries only report_net follows a
# net across the slice boundary to its loads.
set loaded {}
foreach driver $unannotated {
  if {[string first / $driver] < 0} {
    set net [get_nets -quiet $driver]
    if {[llength [get_ports -quiet $driver]] != 1 || [llength $net] != 1} {
      fail "annotation report names port $driver, which the design does not hold with a net of its name"
    }
  } else {
    set pin [get_pins -quiet $driver]
    if {[llength $pin] != 1} {
      fail "annotation report names $driver, which the design does not hold"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
  }
  with_output_to_variable text [list report_net [get_full_name $net]]
  if {![regexp -line {^ Number of loads: (\d+)$} $text -> loads]} {
    fail "loads of [get_full_name $net] not understood"
  }
  if {$loads > 0} {
    lappend loaded $driver
  }
}
puts [format "flat %s annotation: %d of %d drivers annotated, %d without parasitics and without loads, %d partly" \
  $mode [expr {$total - $missing - $partial}] $total [expr {$missing - [llength $loaded]}] $partial]
if {[llength $loaded]} {
  fail "[llength $loaded] drivers with loads have no parasitics ([join [lrange $loaded 0 4] {, }])"
}
if {$partial} {
  fail "$partial drivers are partly annotated ([join [lrange $partly 0 4] {, }])"
}

# A net renamed in a slice's parasitics is only warned of, and where the net
# leaves the slice the top's parasitics still count its driver as annotated.
if {[regexp -line {^.*(WARNING|ERROR|Error).*$} $reader line]} {
  fail "parasitics read with a complaint: $line"
}

# PORT REFERENCE
# The top's port delays count from the mean clock arrival at its own
# registers, as in the top's own run. Flat, the slices' registers would join
# that mean and move the reference by some 20 ps, so the helper's list of
# sinks is narrowed to the top's registers each time the constraints source it.
proc narrow_sinks {args} {
  if {[info procs ::clock_arrival::sinks] eq ""} return
  if {[string match *all_sinks* [info body ::clock_arrival::sinks]]} return
  catch {rename ::clock_arrival::all_sinks {}}
  rename ::clock_arrival::sinks ::clock_arrival::all_sinks
  proc ::clock_arrival::sinks {clock} {
    set found {}
    dict for {corner pins} [::clock_arrival::all_sinks $clock] {
      dict for {pin time} $pins {
        if {![string match u_slice* [get_full_name $pin]]} { dict set found $corner $pin $time }
      }
    }
    return $found
  }
}
trace add execution source leave narrow_sinks

# CONSTRAINTS
# The top's mode, with the clocks propagated through both levels' trees. The
# register files have a typical view only, as in the slice's own constraints.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc constraints/lightship_axi_$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# CHECKS
set failures {}
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts [format "flat %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
  if {$setup < 0} { lappend failures "setup at $corner" }
  if {$hold < 0} { lappend failures "hold at $corner" }
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}
report_checks -path_delay max -corner SS -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -corner FF -fields {fanout capacitance slew} -digits 1
report_clock_latency
if {[llength $failures]} {
  fail [join $failures {, }]
}
puts "flat timing met in $mode"
