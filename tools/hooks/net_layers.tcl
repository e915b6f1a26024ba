# NET LAYERS
# Sourced by the layout scripts; hold_net_layers keeps the given nets (dbNet
# objects) on a range of routing layers such as M4-M7. The router's global and
# detailed routes keep to it, and nets behind buffers that repairs add take it
# over; ways into pins may leave it.
proc hold_net_layers {nets range} {
  set names [lmap net $nets { $net getName }]
  if {[llength $names]} {
    set_net_routing -layers $range [get_nets $names]
  }
}
