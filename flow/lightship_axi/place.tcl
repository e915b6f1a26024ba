set stage_in 2_scan
source flow/lightship_axi/session.tcl
source flow/lib/save.tcl
source flow/lib/reports.tcl

# PORT BUFFERS
# Every port gets a buffer first, and the placer puts the slave ports' buffers
# into the edge rows between the die pins and the slice pins. The buffering
# command leaves out inputs under case analysis, so the test pins get theirs by
# hand.
buffer_ports -inputs -outputs
foreach name $case_ports {
  set net [get_nets -of_objects [get_ports $name]]
  insert_buffer -buffer_cell $port_buffer -net $net -buffer_name input_$name -net_name ${name}_buffered
}

# MASTER PORT FENCES
source flow/lightship_axi/fence.tcl
source flow/lightship_axi/spine.tcl
set block [ord::get_db_block]
set east_column 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set east_column [expr {max($east_column, [[$inst getBBox] xMax])}] }
}
set dbu [$block getDbUnitsPerMicron]
lassign [spine_bounds] spine_low spine_high
fence_master_port [list \
  [list w_output {u_w_output.* u_w_scheduler.space*} 0 1e6] \
  [list return {u_return.* u_aw_arbiter.u_output.* u_ar_arbiter.u_output.*} $spine_low $spine_high]] \
  [expr {$east_column + round($column_channel / 2 * $dbu)}]

# STATION FENCES
# Each station's registers are held within 20 um of their column boundary, as
# the slices' port budgets assume. Left free, station 0 spread from x 109 to
# 392 um and a slice's requests crossed 280 um of wire to reach it.
set column_edges [lsort -integer -unique [lmap inst [$block getInsts] \
  { expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMax] : [continue]} }]]
foreach station {0 1 2} {
  set boundary [expr {[lindex $column_edges $station] + round($column_channel / 2 * $dbu)}]
  set reach [expr {round(20.0 * $dbu)}]
  set region [odb::dbRegion_create $block station_$station]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$boundary - $reach}] [expr {round($spine_low * $dbu)}] \
    [expr {$boundary + $reach}] [expr {round($spine_high * $dbu)}]
  set fence [odb::dbGroup_create $region station_$station]
  set registers 0
  foreach inst [$block getInsts] {
    if {[string match u_station$station.* [$inst getName]] && [sequential $inst]} {
      $fence addInst $inst
      incr registers
    }
  }
  puts [format "fence station_%d: %d registers, x %.2f +- 20 um" $station $registers [expr {$boundary / double($dbu)}]]
}

# The gates that stay outside the fences piled up in the edge rows beside them,
# where only the rows' own tracks pass, and the global route overflowed
# there. The edge rows' last 20 um before the east end are kept free in global
# placement (a soft blockage, since the taps stand there).
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set corner_west [expr {($east_column - round(20.0 * $dbu)) / double($dbu)}]
set corner_east [expr {$east_column / double($dbu) + $column_channel / 2}]
foreach {low high} [list [$core yMin] [expr {[$core yMin] + round($edge_row * $dbu)}] \
  [expr {[$core yMax] - round($edge_row * $dbu)}] [$core yMax]] {
  create_blockage -soft -region [list $corner_west [expr {$low / double($dbu)}] $corner_east [expr {$high / double($dbu)}]]
}

# Cells packed against the slice pin rows left the router a track short on a
# few dozen edges beside the pins, so the spine's outer 2.16 um on either side
# are kept free in global placement.
foreach {low high} [list $spine_low [expr {$spine_low + 2.16}] [expr {$spine_high - 2.16}] $spine_high] {
  create_blockage -soft -region [list 0 $low [expr {$east_column / double($dbu)}] $high]
}

# SLICE CHAINS
# The nets between the slices' scan pins and their port buffers on the east
# edge stay out of global placement, and the placer counts no wire for them
# along the spine: the repeater stage takes them through the edge rows.
set chain_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} continue
    lappend chain_ends [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# GLOBAL PLACEMENT
# The legalizer keeps every other cell out of a fence, which drove the port
# buffers and the W skid's control out of the east end, so the fences guide
# global placement alone and go again after it.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach chain_end $chain_ends {
  lassign $chain_end iterm net
  $iterm connect $net
}

# SCAN PORT BUFFERS
# Each scan port's buffer stands beside its pin, where the slices' chains
# turn to it from the east end.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} continue
  set box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2 - round(2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
report_stage 3_global
save_stage 3_global
