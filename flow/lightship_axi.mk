# TOP LAYOUT
# Synthesis of the top (synth-top) stands in the Makefile. The slice enters as
# its abstract and its timing views, one a corner.
TOP_FUNC_SDC ?= constraints/lightship_axi_func.sdc
TOP_CONFIG ?= signoff/lightship_axi.toml
SLICE_LEF ?= $(SLICE)/abstract/port_slice.lef
SLICE_LIB_SS ?= $(SLICE)/abstract/port_slice_SS.lib
SLICE_LIB_FF ?= $(SLICE)/abstract/port_slice_FF.lib
TOP_FLOW := flow/lightship_axi/setup.tcl flow/lib/session.tcl flow/lib/libraries.tcl flow/lib/save.tcl flow/lib/reports.tcl
TOP_ENV := LEVEL=lightship_axi BUILD_DIR=$(TOP) NETLIST=$(TOP_NETLIST) SDC=$(TOP_FUNC_SDC) \
  SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SS=$(SLICE_LIB_SS) SLICE_LIB_FF=$(SLICE_LIB_FF)

.PHONY: floorplan-top place-top early-top picture-top

# Each stage saves a database and a DEF. PLACE_FROM=4_repair (or a later stage)
# runs placement again from the stage before it.
floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/6_route.odb

$(TOP)/1_floorplan.odb: $(TOP_NETLIST) $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(TOP_FLOW) \
  flow/lightship_axi/floorplan.tcl flow/lib/pins.tcl flow/lib/tracks.tcl
	$(TOP_ENV) $(PNR) flow/lightship_axi/floorplan.tcl > $(TOP)/1_floorplan.log 2>&1 || { tail -20 $(TOP)/1_floorplan.log; exit 1; }

$(TOP)/2_scan.odb: $(TOP)/1_floorplan.odb flow/lib/scan_swap.tcl
	$(TOP_ENV) $(PNR) flow/lib/scan_swap.tcl > $(TOP)/2_scan.log 2>&1 || { tail -20 $(TOP)/2_scan.log; exit 1; }

$(TOP)/6_route.odb: $(TOP)/2_scan.odb flow/lightship_axi/place.tcl
	$(TOP_ENV) $(PNR) flow/lightship_axi/place.tcl > $(TOP)/place.log 2>&1 || { tail -20 $(TOP)/place.log; exit 1; }

$(TOP)/5_detail.odb: $(TOP)/6_route.odb

# CHECKS AND PICTURE
early-top: $(TOP)/5_detail.odb
	signoff run $(TOP_CONFIG) --early $(TOP)/5_detail.def --out $(BUILD)/signoff/lightship_axi.early

picture-top: runs/lightship_axi_placed.png
runs/lightship_axi_placed.png: $(TOP)/5_detail.odb flow/lightship_axi/picture.tcl
	SLICE_LEF=$(abspath $(SLICE_LEF)) PICTURE_DEF=$(abspath $(TOP)/5_detail.def) PICTURE_PNG=$(abspath $@) \
	  $(PICTURE) flow/lightship_axi/picture.tcl > $(TOP)/picture.log 2>&1
