source flow/lightship_axi/setup.tcl
set_thread_count $threads
source flow/lib/libraries.tcl
source flow/lib/save.tcl
source flow/lib/pins.tcl

# SLICE ABSTRACT AND NETLIST
read_lef $slice_lef
dict for {corner view} $slice_views {
  read_liberty -corner $corner $view
}
read_verilog $netlist
link_design $design
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# SLICES
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "expected 8 $slice_master instances, found [llength $slices]"
}
set slice_width [expr {[[[lindex $slices 0] getMaster] getWidth] / double($dbu)}]
set slice_height [expr {[[[lindex $slices 0] getMaster] getHeight] / double($dbu)}]

# DIE SIZE
# Both edge rows must hold one pair of M6 straps at mid-height, so the core
# height less one edge row is a whole number of M6 pitches, and the spine takes
# up the rounding to the nearest pitch. The width follows from the strip's
# aspect ratio, and what the slices and channels leave of it is the east end.
set core_height [expr {2 * $edge_row + 2 * $slice_height + $spine_height}]
set core_height [expr {[snap [expr {$core_height - $edge_row}] $m6_pitch] + $edge_row}]
set core_height [snap $core_height $row_height]
set spine [expr {$core_height - 2 * $edge_row - 2 * $slice_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_width [snap_up [expr {$strip_aspect * $die_height}] $slice_grid_x]
set slice_pitch [snap_up [expr {$slice_width + $column_channel}] $slice_grid_x]
set east_end [expr {$die_width - $core_margin_x - 3 * $slice_pitch - $slice_width - $column_channel / 2}]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), slice %.3f x %.3f um, spine %.3f um, east end %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height $spine $east_end]
if {$east_end < $east_end_min} {
  error [format "east end of %.3f um is under %.1f um: the spine is too low for the strip" $east_end $east_end_min]
}

# The core stops short of the die edge, so no strap reaches the pins there.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source flow/lib/tracks.tcl
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# SLICE PLACEMENT
# Slices 0 to 3 stand north of the spine from west to east. Slices 4 to 7 are
# their MX copies below it, so every slice turns its spine side to the spine.
set north_y [expr {$die_height - $core_margin_y - $edge_row - $slice_height}]
set south_y [expr {$core_margin_y + $edge_row}]
foreach inst $slices {
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    error "cannot read the slice number of [$inst getName]"
  }
  set x [expr {$core_margin_x + ($index % 4) * $slice_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# The halo across x is half a channel, so the channels keep no rows at all.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$column_channel / 2}] -halo_width_y $row_halo

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set m6_offset [expr {$edge_row / 2 - 0.336}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules, so those cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M7 straps cross every slice and drop onto its M6 supply pins.
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# The core straps would otherwise run straight across a block that has a grid
# of its own, and an M6 strap there shorts to the slice's pins. M5 and M6 are
# fenced off over the slices and their channels while the grid is built.
set fences {}
foreach inst $slices {
  set box [$inst getBBox]
  set reach [expr {round($column_channel / 2 * $dbu)}]
  foreach layer {M5 M6} {
    lappend fences [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
}
pdngen
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}
check_power_grid -net VDD
check_power_grid -net VSS

# SLAVE PORT PINS
# Each slave port pin sits on the die edge straight above (ports 0 to 3) or
# below (4 to 7) the slice pin that it feeds, on that pin's layer.
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  set edge_y [expr {$index < 4 ? $die_height : 0.0}]
  foreach port [get_ports s${index}_axi_*] {
    set name [get_full_name $port]
    set iterm [$inst findITerm [string map [list s${index}_axi_ s_axi_] $name]]
    if {$iterm eq "NULL"} {
      error "$name has no slice pin"
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer [[$shape getTechLayer] getName] -location [list $x $edge_y] \
      -force_to_die_boundary
  }
}

# EAST EDGE PINS
# The master port's read side is in the south half and its write side in the
# north, with the clocks, resets, ring, test pins and the top's own chains
# between them level with the spine. The slices' chains end at the north end,
# after the write side, so that every master port pin keeps its track: the W
# skid gates' enables from m_axi_wready have no slack to give for a longer way
# in. Their ports carry shift data alone and have 2.0 ns of the 10 ns shift
# cycle, which the western slices' chains meet behind repeaters along the
# edge rows. The south row's chains (12 to 23) come first, as they climb the
# east end from below, then the north row's (0 to 11).
set slice_chain_ports {}
foreach {first last} {12 23 0 11} {
  foreach side {scan_in scan_out} {
    for {set chain $first} {$chain <= $last} {incr chain} {
      lappend slice_chain_ports "$side\[$chain\]"
    }
  }
}

# Six tracks between groups keep the pins six tracks apart.
place_edge_pins east M4 [list \
  {m_axi_arvalid m_axi_arready m_axi_ar*} \
  {m_axi_rvalid m_axi_rready m_axi_rlast m_axi_rresp* m_axi_rid* m_axi_rdata*} \
  {test_mode scan_en mbist_en scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29]
   scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29]} \
  {clk rst_n} \
  {cfg_clk cfg_rst_n cfg_in_* cfg_out_*} \
  {m_axi_bvalid m_axi_bready m_axi_b*} \
  {m_axi_awvalid m_axi_awready m_axi_aw*} \
  {m_axi_wvalid m_axi_wready m_axi_wlast m_axi_wstrb* m_axi_wdata*} \
  $slice_chain_ports] 6

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no pin, first [lrange $unplaced 0 4]"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
save_stage 1_floorplan
