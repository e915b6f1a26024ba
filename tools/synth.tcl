lassign $argv top out sdc threads dont_use blackboxes views
set sources [lrange $argv 7 end]
file mkdir $out
set_thread_count $threads

# LIBRARIES
# Synthesis maps to LVT alone at the slow corner; SLVT is left to timing repair
# in layout. Macros and hardened blocks come last, since the first file sets
# the units.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {INVBUF SIMPLE AO OA SEQ} {
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*] 0]
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
foreach view $views {
  read_liberty $view
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# CELL USE
# Every flop must have a scan twin for the swap after the floorplan, and the
# scan flops themselves are left to that swap.
set_dont_use $dont_use

# REGISTERS
# Registers keep their names and polarity so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATES
# Every gate that the RTL instantiates stays, an always-enabled one too.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string match {*$_*} [get_full_name $cell]]} continue
  if {[get_property $cell ref_name] eq "ICGx1_ASAP7_75t_L"} { lappend clock_gates $cell }
}
puts "synth: [llength $clock_gates] instantiated clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v
