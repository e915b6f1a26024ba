# Setup at the slow corner, hold at the fast one, cells, area and SLVT share.
proc report_stage {name} {
  global build
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set wns [worst_slack -max -corner SS]
  set tns [total_negative_slack -max -corner SS]
  set hold [worst_slack -min -corner FF]
  set out [open $build/$name.rpt w]
  puts $out "stage $name"
  puts $out [format "setup_wns_ps %.1f" $wns]
  puts $out [format "setup_tns_ps %.1f" $tns]
  puts $out [format "hold_wns_ps %.1f" $hold]
  puts $out "cells $cells"
  puts $out "slvt_cells $slvt"
  puts $out [format "slvt_share %.3f" [expr {$cells ? double($slvt) / $cells : 0}]]
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  close $out
  report_design_area
  report_checks -path_delay max -corner SS -group_path_count 5 -format end
  report_checks -path_delay max -corner SS -fields {fanout capacitance slew} -digits 1
  report_tns
  report_worst_slack -max
  report_worst_slack -min
}
