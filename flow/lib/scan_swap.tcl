set stage_in 1_floorplan
source flow/lib/session.tcl
source flow/lib/save.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# SCAN TWINS
# The router has no scan insertion, so each plain flop is rebuilt as its twin
# under the same name, with clock, data and output kept. The enable takes
# scan_en, and the scan input the flop's own output until the chains are stitched.
set swapped [dict create]
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|SL)$} $master -> size vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { dict incr swapped "$master -" 0 }
    continue
  }
  set name [$inst getName]
  set exempt 0
  foreach pattern $scan_exempt {
    if {[string match $pattern $name]} { set exempt 1 }
  }
  if {$exempt} {
    lappend kept $name
    continue
  }
  set twin_name SDFH${size}_ASAP7_75t_$vt
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { error "$master has no scan twin $twin_name" }

  set nets [dict create]
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  dict incr swapped "$master $twin_name"
}
global_connect

set report [open $build/2_scan.txt w]
puts $report [format "%-26s %-26s %8s" "synthesized" "scan twin" "count"]
dict for {pair count} $swapped {
  lassign $pair master twin
  puts $report [format "%-26s %-26s %8d" $master $twin $count]
}
puts $report "\nkept plain ([llength $kept]):"
foreach name [lsort $kept] { puts $report "  $name" }
close $report

save_stage 2_scan
