THREADS ?= 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
# No slice register has an asynchronous reset, and the reset flop has no scan twin.
SYNTH_DONT_USE_SLICE = $(SYNTH_DONT_USE) DFFASRHQN*

# The router reads OpenROAD Tcl and ends with the script.
PNR = laypnr -exit

# Reference for equivalence, and the checker; both want real paths.
EQUIV_REF = gatesyn ref
EQUIV = eqcheck --config
EQUIV_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# Router warnings for a constraint whose object list matched nothing.
UNMATCHED_CONSTRAINT = WARNING STA-[0-9]+\] .*(not found|does nothing|keeps nothing|names nothing)

# Pictures come from OpenROAD's own viewer.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# Layout scripts reach the router's own commands and options through these hooks.
export TOOL_HOOKS := $(abspath tools/hooks)
ROUTED_REPAIR_HOOK := tools/hooks/routed_repair.tcl
ROUTED_EDITS_HOOK := tools/hooks/routed_edits.tcl
CLOCK_TREE_HOOK := tools/hooks/clock_tree.tcl
NOISE_CURES_HOOK := tools/hooks/noise_cures.tcl
NET_LAYERS_HOOK := tools/hooks/net_layers.tcl
