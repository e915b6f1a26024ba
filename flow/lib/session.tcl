source flow/$::env(LEVEL)/setup.tcl
if {[info exists sdc_override]} {
  set sdc $sdc_override
}
set_thread_count $threads
source flow/lib/libraries.tcl

# DESIGN
# A saved stage, or the synthesized netlist for the floorplan.
if {[info exists stage_in]} {
  read_db $build/$stage_in.odb
} else {
  read_verilog $netlist
  link_design $design
}
read_sdc $sdc

# PARASITICS
source $platform/setRC.tcl

# CELL USE
# Weak cells and flops without a scan twin stay out. SLVT is kept for setup repair.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_dont_use [concat $dont_use *_ASAP7_75t_SL]
