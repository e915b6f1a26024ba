# TREE WITH BOUNDS
# Sourced by the clock scripts with tree_args set. The router's tree builder
# spends skew on timing unless its own bounds are given.
set bounds [list -max_skew [expr {[info exists tree_skew] ? $tree_skew : $clock_max_skew}]]
if {[info exists clock_max_slew]} {
  lappend bounds -max_slew $clock_max_slew
}
clock_tree_synthesis {*}$tree_args {*}$bounds
