# ROUTED EDITS
# Sourced by a layout script that edits a routed design. It defines two
# procedures: routed_edits_begin, called before the edits, and
# routed_edits_end, called after them with a report path. The router places
# the cells that changed, routes the nets that changed in detail and extracts,
# then repairs hold on the extracted wires with routed_hold_margin, routing the
# nets that the repair changed.
proc routed_edits_begin {} {
  follow_edits
}

proc routed_edits_end {drc_report} {
  global platform
  set result [follow_edits -detailed -route_args [list -output_drc $drc_report] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]]
  puts "routed edits: $result"
  repair_routed_timing -hold_margin $::routed_hold_margin -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
    -route_args "-output_drc $drc_report"
  return $result
}
