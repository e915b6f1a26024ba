source flow/lib/session.tcl

# SLICE VIEWS
# The timing views bind to the abstract already in the database.
dict for {corner view} $slice_views {
  read_liberty -corner $corner $view
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repairs buffer for the project's limits alone, not for crosstalk cures.
source $::env(TOOL_HOOKS)/noise_cures.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis;
# these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Behind the tree the port budgets count from the mean arrival, which needs the
# slices' loads on the clock nets, so the constraints are read again here.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Flat timing with the slices' own parasitics read hold at their inputs 7.6 ps
  # worse than their views did, so paths into a slice are repaired with 10 ps
  # more than the clock's uncertainty.
  set_clock_uncertainty -hold 18 [get_pins u_slice*/clk]
}
