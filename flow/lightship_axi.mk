# TOP LAYOUT
# Synthesis of the top (synth-top) stands in the Makefile. The slice enters as
# its abstract and its timing views, one a corner, and its layout at the end.
TOP_FUNC_SDC ?= constraints/lightship_axi_func.sdc
TOP_CONFIG ?= signoff/lightship_axi.toml
SLICE_LEF ?= $(SLICE)/abstract/port_slice.lef
SLICE_LIB_SS ?= $(SLICE)/abstract/port_slice_SS.lib
SLICE_LIB_FF ?= $(SLICE)/abstract/port_slice_FF.lib
SLICE_GDS ?= $(SLICE)/port_slice.gds
TOP_FLOW := flow/lightship_axi/setup.tcl flow/lightship_axi/session.tcl flow/lib/session.tcl flow/lib/libraries.tcl \
  flow/lib/save.tcl flow/lib/reports.tcl $(NOISE_CURES_HOOK)
TOP_ENV := LEVEL=lightship_axi BUILD_DIR=$(TOP) NETLIST=$(TOP_NETLIST) SDC=$(TOP_FUNC_SDC) \
  SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SS=$(SLICE_LIB_SS) SLICE_LIB_FF=$(SLICE_LIB_FF)

.PHONY: floorplan-top place-top clock-top route-top final-top gds-top scan-chains-top early-top picture-top flat-timing-top \
  picture-routed-top

# Each stage saves a database and a DEF, and the next one starts from it.
floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/5_detail.odb
clock-top: $(TOP)/6_clock.odb
route-top: $(TOP)/8_route.odb
final-top: $(TOP)/9_final.odb

$(TOP)/1_floorplan.odb: $(TOP_NETLIST) $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(call content,$(TOP_FLOW)) \
  $(call content,flow/lightship_axi/floorplan.tcl) $(call content,flow/lib/pins.tcl) $(call content,flow/lib/tracks.tcl)
	$(TOP_ENV) $(PNR) flow/lightship_axi/floorplan.tcl > $(TOP)/1_floorplan.log 2>&1 || { tail -20 $(TOP)/1_floorplan.log; exit 1; }

$(TOP)/2_scan.odb: $(TOP)/1_floorplan.odb $(call content,flow/lib/scan_swap.tcl)
	$(TOP_ENV) $(PNR) flow/lib/scan_swap.tcl > $(TOP)/2_scan.log 2>&1 || { tail -20 $(TOP)/2_scan.log; exit 1; }

# Port buffers, then global placement.
$(TOP)/3_global.odb: $(TOP)/2_scan.odb $(call content,flow/lightship_axi/place.tcl) $(call content,flow/lightship_axi/fence.tcl) \
  $(call content,flow/lightship_axi/spine.tcl)
	$(TOP_ENV) $(PNR) flow/lightship_axi/place.tcl > $(TOP)/3_global.log 2>&1 || { tail -20 $(TOP)/3_global.log; exit 1; }

# Chains are stitched by location once the flops have their places.
$(TOP)/3_stitch.odb: $(TOP)/3_global.odb $(call content,flow/lightship_axi/scan_stitch.tcl)
	$(TOP_ENV) $(PNR) flow/lightship_axi/scan_stitch.tcl > $(TOP)/3_stitch.log 2>&1 || { tail -20 $(TOP)/3_stitch.log; exit 1; }

# The bus plan's repeaters, then the stock repair for what is left.
$(TOP)/3_repeaters.odb: $(TOP)/3_stitch.odb $(call content,flow/lightship_axi/repeaters.tcl) \
  $(call content,flow/lightship_axi/spine.tcl) $(call content,$(NET_LAYERS_HOOK))
	$(TOP_ENV) $(PNR) flow/lightship_axi/repeaters.tcl > $(TOP)/3_repeaters.log 2>&1 || { tail -20 $(TOP)/3_repeaters.log; exit 1; }

$(TOP)/4_repair.odb: $(TOP)/3_repeaters.odb $(call content,flow/lightship_axi/repair.tcl) $(call content,flow/lightship_axi/test_trees.tcl)
	$(TOP_ENV) $(PNR) flow/lightship_axi/repair.tcl > $(TOP)/4_repair.log 2>&1 || { tail -20 $(TOP)/4_repair.log; exit 1; }

$(TOP)/5_detail.odb: $(TOP)/4_repair.odb $(call content,flow/lightship_axi/detail_place.tcl)
	$(TOP_ENV) $(PNR) flow/lightship_axi/detail_place.tcl > $(TOP)/5_detail.log 2>&1 || { tail -20 $(TOP)/5_detail.log; exit 1; }

# CLOCK TREE
# Trunks along the spine with a tap at each column, then the repair behind them.
$(TOP)/6_clock.odb: $(TOP)/5_detail.odb $(call content,flow/lightship_axi/clock.tcl) $(call content,$(CLOCK_TREE_HOOK)) \
  $(call content,flow/lightship_axi/clock_groups.tcl) $(call content,flow/lightship_axi/clock_taps.tcl)
	$(TOP_ENV) $(PNR) flow/lightship_axi/clock.tcl > $(TOP)/6_clock.log 2>&1 || { tail -20 $(TOP)/6_clock.log; exit 1; }

# ROUTING
$(TOP)/7_global_route.odb: $(TOP)/6_clock.odb $(call content,flow/lightship_axi/global_route.tcl) $(call content,flow/lightship_axi/test_trees.tcl) \
  $(call content,flow/lightship_axi/spine.tcl) $(call content,flow/lightship_axi/clock_groups.tcl)
	$(TOP_ENV) $(PNR) flow/lightship_axi/global_route.tcl > $(TOP)/7_global_route.log 2>&1 || { tail -20 $(TOP)/7_global_route.log; exit 1; }

$(TOP)/8_route.odb: $(TOP)/7_global_route.odb $(call content,flow/lightship_axi/route.tcl) $(call content,$(ROUTED_REPAIR_HOOK)) \
  $(call content,flow/lightship_axi/test_trees.tcl) \
  $(call content,flow/lightship_axi/clock_groups.tcl)
	$(TOP_ENV) $(PNR) flow/lightship_axi/route.tcl > $(TOP)/8_route.log 2>&1 || { tail -20 $(TOP)/8_route.log; exit 1; }

# ROUTED CLOCK CHANGE ORDER
# The tap drivers sized from the routed arrivals, measured one corner a
# session; the slice's own insertion comes from its clock reports.
CHECKS_OUT ?= $(BUILD)/checks
ECO_SLICE_CLOCKS := SLICE_CLOCKS_SS=$(CHECKS_OUT)/port_slice_clocks_SS.txt SLICE_CLOCKS_FF=$(CHECKS_OUT)/port_slice_clocks_FF.txt

$(TOP)/8_eco.odb: $(TOP)/8_route.odb $(call content,flow/lightship_axi/clock_eco.tcl) $(call content,flow/lightship_axi/clock_taps.tcl) \
  $(call content,$(ROUTED_EDITS_HOOK)) $(call content,$(ROUTED_REPAIR_HOOK)) $(call content,flow/lightship_axi/clock_groups.tcl) \
  $(CHECKS_OUT)/port_slice_clocks_SS.txt $(CHECKS_OUT)/port_slice_clocks_FF.txt
	for corner in SS FF; do \
	  $(TOP_ENV) CORNERS=$$corner ECO_STEP=measure $(PNR) flow/lightship_axi/clock_eco.tcl > $(TOP)/8_eco_$$corner.log 2>&1 \
	    || { tail -20 $(TOP)/8_eco_$$corner.log; exit 1; }; \
	done
	$(TOP_ENV) ECO_STEP=apply $(ECO_SLICE_CLOCKS) $(PNR) flow/lightship_axi/clock_eco.tcl > $(TOP)/8_eco.log 2>&1 \
	  || { tail -20 $(TOP)/8_eco.log; exit 1; }

$(TOP)/9_final.odb: $(TOP)/8_eco.odb $(call content,flow/lightship_axi/final.tcl)
	$(TOP_ENV) $(PNR) flow/lightship_axi/final.tcl > $(TOP)/9_final.log 2>&1 || { tail -20 $(TOP)/9_final.log; exit 1; }

# GDS
# The top's cells and the slice's own GDS merged into the final DEF.
gds-top: $(TOP)/lightship_axi.gds

$(TOP)/lightship_axi.gds: $(TOP)/9_final.odb $(SLICE_GDS) $(SLICE_LEF) $(call content,flow/lightship_axi/merge_gds.py)
	DEF=$(TOP)/9_final.def GDS=$@ SLICE_LEF=$(SLICE_LEF) SLICE_GDS=$(SLICE_GDS) \
	  klayout -zz -r flow/lightship_axi/merge_gds.py > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }

# SCAN CHAINS
# The top's chain map handed to test, traced from the final layout.
scan-chains-top: $(TOP)/scan_chains.txt

$(TOP)/scan_chains.txt: $(TOP)/9_final.odb $(call content,flow/lightship_axi/scan_chains.py) \
  $(call content,scripts/scan_chains.py)
	python3 flow/lightship_axi/scan_chains.py $(TOP)/9_final.def -o $@

# CHECKS AND PICTURES
early-top: $(TOP)/5_detail.odb
	signoff run $(TOP_CONFIG) --early $(TOP)/5_detail.def --out $(BUILD)/signoff/lightship_axi.early

picture-top: runs/lightship_axi_placed.png
runs/lightship_axi_placed.png: $(TOP)/5_detail.odb $(call content,flow/lightship_axi/picture.tcl)
	SLICE_LEF=$(abspath $(SLICE_LEF)) PICTURE_DEF=$(abspath $(TOP)/5_detail.def) PICTURE_PNG=$(abspath $@) \
	  $(PICTURE) flow/lightship_axi/picture.tcl > $(TOP)/picture.log 2>&1

picture-routed-top: runs/lightship_axi_routed.png
runs/lightship_axi_routed.png: $(TOP)/9_final.odb $(call content,flow/lightship_axi/picture.tcl)
	SLICE_LEF=$(abspath $(SLICE_LEF)) PICTURE_DEF=$(abspath $(TOP)/9_final.def) PICTURE_PNG=$(abspath $@) \
	  PICTURE_WIDTH=1200 $(PICTURE) flow/lightship_axi/picture.tcl > $(TOP)/picture_routed.log 2>&1

# FLAT TIMING
# Both levels at once, each slice copy with its own parasitics, in every mode;
# it fails on any missed check or unannotated net.
SLICE_SPEF ?= $(SLICE)/9_final.spef
FLAT_ENV = THREADS=$(THREADS) TOP_NETLIST=$(TOP)/9_final.v TOP_SPEF=$(TOP)/9_final.spef SLICE_NETLIST=$(SLICE)/9_final.v
flat-timing-top: $(TOP)/9_final.odb flow/lightship_axi/flat_timing.tcl
	status=0; for mode in func mbist shift; do \
	  MODE=$$mode $(FLAT_ENV) SLICE_SPEF=$(SLICE_SPEF) $(PNR) flow/lightship_axi/flat_timing.tcl > $(TOP)/flat_$$mode.log 2>&1; \
	  code=$$?; grep -h "^flat" $(TOP)/flat_$$mode.log; \
	  if [ $$code != 0 ]; then tail -3 $(TOP)/flat_$$mode.log; status=1; fi; \
	done; exit $$status

# The slice's parasitics with one inner net renamed must fail the annotation.
.PHONY: flat-timing-bad
FLAT_BAD := $(TOP)/flat_bad
flat-timing-bad: $(TOP)/9_final.odb flow/lightship_axi/flat_timing.tcl tests/cases/flat_timing/rename_net.py
	mkdir -p $(FLAT_BAD)
	python3 tests/cases/flat_timing/rename_net.py $(SLICE_SPEF) $(FLAT_BAD)/port_slice.spef
	if MODE=func $(FLAT_ENV) SLICE_SPEF=$(FLAT_BAD)/port_slice.spef $(PNR) flow/lightship_axi/flat_timing.tcl \
	  > $(FLAT_BAD)/flat_func.log 2>&1; then echo "flat timing passed with a renamed slice net"; exit 1; fi
	grep -h "^flat" $(FLAT_BAD)/flat_func.log
	grep -q "^flat timing failed in func: [0-9]* drivers with loads have no parasitics" $(FLAT_BAD)/flat_func.log
