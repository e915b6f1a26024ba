source flow/lib/session.tcl
source flow/lib/save.tcl
source flow/lib/macros.tcl
source flow/lib/pins.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# DIE SIZE
# The core holds the synthesized cells and the macros at the planned
# utilization. Its height is solved so that two rows of four dies, the
# channels, the east end, the spine and the edge rows make the planned strip.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {$strip_aspect * ($spine_height + 2 * $edge_row + 4 * $core_margin) \
  - 2 * $strip_columns * $core_margin - ($strip_columns - 1) * $column_channel - $east_end}]
set height [expr {(-$linear + sqrt($linear * $linear + 8 * $strip_aspect * $strip_columns * $core_target)) / (4 * $strip_aspect)}]
set rows [expr {round($height / $row_height / 2) * 2}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_target / $core_height / $site_width / 8)) * 8}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set strip [expr {($strip_columns * $die_width + ($strip_columns - 1) * $column_channel + $east_end) \
  / (2 * $die_height + $spine_height + 2 * $edge_row)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, strip %.2f:1" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $strip]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# MACROS
# Each FIFO's pair stands back to back at mid-height, pins facing out, so that
# both the slave side and the spine side reach the pins without going round a
# macro. The write FIFO's pair, fed from the slave port's W channel, goes to
# the west half and the read FIFO's pair, fed from the spine's R bus, to the east.
set pairs [dict create write {} read {}]
foreach inst [macro_instances] {
  set ports [source_ports [get_pins [$inst getName]/wdata_in[0]]]
  if {[lsearch -glob $ports s_axi_wdata*] >= 0} {
    dict lappend pairs write $inst
  } elseif {[lsearch -glob $ports r_in_data*] >= 0} {
    dict lappend pairs read $inst
  } else {
    error "macro [$inst getName] is fed from neither W nor R data: $ports"
  }
}
foreach fifo {write read} {
  if {[llength [dict get $pairs $fifo]] != 2} { error "$fifo FIFO has [llength [dict get $pairs $fifo]] macros, not 2" }
}
set master [[lindex [macro_instances] 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set pair_gap 1.08
set macro_y [expr {$core_margin + round(($core_height - $macro_height) / 2 / $row_height) * $row_height}]
foreach fifo {write read} center [list [expr {$die_width / 4}] [expr {3 * $die_width / 4}]] {
  lassign [dict get $pairs $fifo] west east
  set west_x [expr {$core_margin + round(($center - $macro_width - $pair_gap / 2 - $core_margin) / $site_width) * $site_width}]
  set east_x [expr {$west_x + $macro_width + $pair_gap}]
  set east_x [expr {$core_margin + round(($east_x - $core_margin) / $site_width) * $site_width}]
  put_macro $west $west_x $macro_y R0
  put_macro $east $east_x $macro_y MY
  puts "floorplan: $fifo FIFO macros [$west getName] R0 at $west_x $macro_y, [$east getName] MY at $east_x $macro_y"
}
foreach inst [macro_instances] { $inst setPlacementStatus FIRM }

# TRACKS
# The register files' M4 pins sit on a 0.048 um pitch but off the default M4
# tracks, where the router finds no way into them; the M4 tracks are moved
# onto the pins of the placed macros.
set pin_box [[[lindex [macro_instances] 0] findITerm wdata_in\[0\]] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set m4_y_offset [expr {fmod($pin_y, 0.048)}]
puts [format "floorplan: M4 tracks at %.3f um offset, through the macro pins at y %.3f" $m4_y_offset $pin_y]
source flow/lib/tracks.tcl

# ROWS, TAPS AND KEEP-OUTS
# The halo keeps rows off the macros' edges, and a blockage over it keeps global
# placement out too; past it the rows beside the pins hold the hold buffers of
# the macro inputs.
lassign $macro_halo halo_x halo_y
foreach inst [macro_instances] {
  set box [$inst getBBox]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# The slave port runs along the north edge and the spine side along the south,
# each grouped by channel. W data sits over the write FIFO in the west and R
# data over the read FIFO in the east; clocks, resets, ring, BIST and test pins
# take the middle of the spine side.
place_edge_pins north M5 {
  {s_axi_wvalid s_axi_wready s_axi_wlast s_axi_wstrb* s_axi_wdata*}
  {s_axi_awvalid s_axi_awready s_axi_aw*}
  {s_axi_bvalid s_axi_bready s_axi_b*}
  {s_axi_arvalid s_axi_arready s_axi_ar*}
  {s_axi_rvalid s_axi_rready s_axi_rlast s_axi_rresp* s_axi_rid* s_axi_rdata*}
}
place_edge_pins south M5 {
  {w_out_valid w_out_last w_out_strb* w_out_data*}
  {w_release}
  {aw_req_* aw_credit}
  {rst_n clk cfg_clk cfg_rst_n}
  {cfg_in_* cfg_out_*}
  {mbist_*}
  {slice_index* test_mode scan_en scan_in* scan_out*}
  {ar_req_* ar_credit}
  {b_in_*}
  {r_in_*}
}

# POWER GRID
source flow/lib/grid.tcl

set_routing_layers -signal $signal_layers
save_stage 1_floorplan
