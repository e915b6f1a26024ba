include tools/tools.mk

BUILD ?= build
SLICE := $(BUILD)/port_slice
SLICE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_NETLIST := $(SLICE)/synth/port_slice.v
SLICE_SDC := $(wildcard constraints/port_slice_*.sdc) constraints/derates.sdc
FLOW_LIB := flow/lib/session.tcl flow/lib/libraries.tcl flow/lib/save.tcl flow/lib/reports.tcl flow/port_slice/setup.tcl
TOP := $(BUILD)/lightship_axi
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_NETLIST := $(TOP)/synth/lightship_axi.v
TOP_SDC := $(wildcard constraints/lightship_axi_*.sdc) constraints/derates.sdc
SLICE_ENV := LEVEL=port_slice BUILD_DIR=$(SLICE) NETLIST=$(SLICE_NETLIST)
SHELL := /bin/bash

# CONTENT STAMPS
# A stage depends on a stamp of each source file, which is rewritten only when
# the file's content changes. A fresh checkout beside a kept build folder then
# redoes only the stages whose inputs really changed.
STAMPS := $(BUILD)/stamps
content = $(patsubst %,$(STAMPS)/%.sha,$(1))

.PHONY: FORCE
$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include tools/equiv.mk
include tools/cdc.mk

.PHONY: all synth-slice synth-top floorplan-slice place-slice clock-slice route-slice final-slice gds-slice views-slice abstract-slice scan-chains-slice equiv-slice early-slice check-floorplan check-floorplan-bad ci-flow picture-slice picture-routed-slice clean

all: synth-top place-slice clock-slice route-slice final-slice gds-slice abstract-slice scan-chains-slice equiv-slice check-floorplan picture-slice

# SYNTHESIS
synth-slice: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(call content,$(SLICE_RTL)) $(call content,$(SYNTH_SCRIPT)) $(call content,$(SLICE_SDC))
	@test -n "$(filter %port_slice.sv,$(SLICE_RTL))" || { echo "port_slice RTL is missing"; exit 1; }
	mkdir -p $(SLICE)/synth
	$(SYNTH) $(SYNTH_SCRIPT) port_slice $(SLICE)/synth constraints/port_slice_func.sdc $(THREADS) \
	  "$(SYNTH_DONT_USE_SLICE)" "" "" $(SLICE_RTL) > $(SLICE)/synth.log 2>&1 || { tail -20 $(SLICE)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SLICE)/synth.log

# The top is synthesized against the slice's slow view, for its cell count and
# an early look at its paths; its layout comes later.
synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(call content,$(TOP_RTL)) $(call content,$(SYNTH_SCRIPT)) $(call content,$(TOP_SDC)) \
  $(SLICE)/abstract/port_slice_SS.lib
	@test -n "$(filter %lightship_axi.sv,$(TOP_RTL))" || { echo "lightship_axi RTL is missing"; exit 1; }
	mkdir -p $(TOP)/synth
	$(SYNTH) $(SYNTH_SCRIPT) lightship_axi $(TOP)/synth constraints/lightship_axi_func.sdc $(THREADS) \
	  "$(SYNTH_DONT_USE)" "" "$(SLICE)/abstract/port_slice_SS.lib" $(TOP_RTL) > $(TOP)/synth.log 2>&1 || { tail -20 $(TOP)/synth.log; exit 1; }
	grep -h "FLOW-040" $(TOP)/synth.log

# SLICE LAYOUT
# Each stage saves a database and a DEF, and the next one starts from it.
floorplan-slice: $(SLICE)/1_floorplan.odb
place-slice: $(SLICE)/5_detail.odb

$(SLICE)/1_floorplan.odb: $(SLICE_NETLIST) $(call content,$(FLOW_LIB)) $(call content,flow/port_slice/floorplan.tcl) \
  $(call content,flow/lib/macros.tcl) $(call content,flow/lib/pins.tcl) $(call content,flow/lib/tracks.tcl) \
  $(call content,flow/lib/grid.tcl)
	$(SLICE_ENV) $(PNR) flow/port_slice/floorplan.tcl > $(SLICE)/1_floorplan.log 2>&1 || { tail -20 $(SLICE)/1_floorplan.log; exit 1; }

$(SLICE)/2_scan.odb: $(SLICE)/1_floorplan.odb $(call content,flow/lib/scan_swap.tcl)
	$(SLICE_ENV) $(PNR) flow/lib/scan_swap.tcl > $(SLICE)/2_scan.log 2>&1 || { tail -20 $(SLICE)/2_scan.log; exit 1; }

$(SLICE)/3_global.odb: $(SLICE)/2_scan.odb $(call content,flow/lib/global_place.tcl)
	$(SLICE_ENV) $(PNR) flow/lib/global_place.tcl > $(SLICE)/3_global.log 2>&1 || { tail -20 $(SLICE)/3_global.log; exit 1; }

# Chains are stitched by location once the flops have their places.
$(SLICE)/3_stitch.odb: $(SLICE)/3_global.odb $(call content,flow/lib/scan_stitch.tcl)
	$(SLICE_ENV) $(PNR) flow/lib/scan_stitch.tcl > $(SLICE)/3_stitch.log 2>&1 || { tail -20 $(SLICE)/3_stitch.log; exit 1; }

$(SLICE)/4_repair.odb: $(SLICE)/3_stitch.odb $(call content,flow/lib/repair.tcl)
	$(SLICE_ENV) $(PNR) flow/lib/repair.tcl > $(SLICE)/4_repair.log 2>&1 || { tail -20 $(SLICE)/4_repair.log; exit 1; }

$(SLICE)/5_detail.odb: $(SLICE)/4_repair.odb $(call content,flow/lib/detail_place.tcl)
	$(SLICE_ENV) $(PNR) flow/lib/detail_place.tcl > $(SLICE)/5_detail.log 2>&1 || { tail -20 $(SLICE)/5_detail.log; exit 1; }

# VIEWS FOR THE TOP
# One session a corner, so that each model has its own corner's delays, taken
# from the routed slice in the func mode.
abstract-slice: $(SLICE)/abstract/port_slice_SS.lib $(SLICE)/abstract/port_slice_TT.lib $(SLICE)/abstract/port_slice_FF.lib
views-slice: abstract-slice

ABSTRACT_STAGE ?= 9_final
$(SLICE)/abstract/port_slice_%.lib: $(SLICE)/$(ABSTRACT_STAGE).odb $(call content,flow/lib/abstract.tcl)
	$(SLICE_ENV) MODE=func CORNERS=$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(PNR) flow/lib/abstract.tcl > $(SLICE)/abstract_$*.log 2>&1 || { tail -20 $(SLICE)/abstract_$*.log; exit 1; }

# The LEF and pin order come with the slow view.
$(SLICE)/abstract/port_slice.lef: $(SLICE)/abstract/port_slice_SS.lib

# EQUIVALENCE
# The last netlist of the flow against the RTL; the rule is in the tools' include.
equiv-slice: $(SLICE)/equiv_5_detail/report.json

# FLOORPLAN AND SCAN TARGETS
CHECK_STAGE ?= 5_detail
check-floorplan: $(SLICE)/$(CHECK_STAGE).odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py flow/port_slice/setup.tcl $(SLICE)/$(CHECK_STAGE).def --start $(SLICE)/1_floorplan.def \
	  $(if $(filter 3_global 3_stitch,$(CHECK_STAGE)),,--legalized) \
	  | tee $(SLICE)/check_floorplan_$(CHECK_STAGE).txt; exit $${PIPESTATUS[0]}

# The script must reject a floorplan that breaks the targets.
check-floorplan-bad: scripts/check_floorplan.py
	! python3 scripts/check_floorplan.py flow/port_slice/setup.tcl tests/cases/check_floorplan/bad_slice.def

# EARLY SIGN-OFF
early-slice: $(SLICE)/5_detail.odb
	signoff run -j $(THREADS) signoff/port_slice.toml --early $(SLICE)/5_detail.def --out $(BUILD)/signoff/port_slice.early

# CI
# Synthesis and the slice through global placement, held to its constraints in
# every mode, then equivalence of that netlist and the floorplan targets.
ci-flow: $(SLICE)/3_stitch.odb
	for mode in func mbist shift; do \
	  $(SLICE_ENV) MODE=$$mode $(PNR) flow/lib/ci_checks.tcl > $(SLICE)/ci_$$mode.log 2>&1 || { tail -20 $(SLICE)/ci_$$mode.log; exit 1; }; \
	  ! grep -E "$(UNMATCHED_CONSTRAINT)" $(SLICE)/ci_$$mode.log || { echo "a constraint matches nothing ($$mode)"; exit 1; }; \
	done
	$(MAKE) $(SLICE)/equiv_3_global/report.json
	$(MAKE) check-floorplan CHECK_STAGE=3_stitch
	$(MAKE) check-floorplan-bad

# CLOCK TREE
# Built and repaired on the placed slice.
clock-slice: $(SLICE)/6_clock.odb

$(SLICE)/6_clock.odb: $(SLICE)/5_detail.odb $(call content,flow/port_slice/clock.tcl) $(call content,$(CLOCK_TREE_HOOK))
	$(SLICE_ENV) $(PNR) flow/port_slice/clock.tcl > $(SLICE)/6_clock.log 2>&1 || { tail -20 $(SLICE)/6_clock.log; exit 1; }

# ROUTING
# Global route with its repair, then the detailed route, then fill and the
# final database, each saved as a stage to start again from.
route-slice: $(SLICE)/8_route.odb
final-slice: $(SLICE)/9_final.odb

$(SLICE)/7_global_route.odb: $(SLICE)/6_clock.odb $(call content,flow/port_slice/global_route.tcl)
	$(SLICE_ENV) $(PNR) flow/port_slice/global_route.tcl > $(SLICE)/7_global_route.log 2>&1 || { tail -20 $(SLICE)/7_global_route.log; exit 1; }

$(SLICE)/8_route.odb: $(SLICE)/7_global_route.odb $(call content,flow/port_slice/route.tcl) $(call content,$(ROUTED_REPAIR_HOOK))
	$(SLICE_ENV) $(PNR) flow/port_slice/route.tcl > $(SLICE)/8_route.log 2>&1 || { tail -20 $(SLICE)/8_route.log; exit 1; }

$(SLICE)/8_shift.odb: $(SLICE)/8_route.odb $(call content,flow/port_slice/mode_hold.tcl) $(call content,$(ROUTED_REPAIR_HOOK))
	$(SLICE_ENV) HOLD_MODE=shift $(PNR) flow/port_slice/mode_hold.tcl > $(SLICE)/8_shift.log 2>&1 || { tail -20 $(SLICE)/8_shift.log; exit 1; }

$(SLICE)/8_mbist.odb: $(SLICE)/8_shift.odb $(call content,flow/port_slice/mode_hold.tcl) $(call content,$(ROUTED_REPAIR_HOOK))
	$(SLICE_ENV) HOLD_MODE=mbist $(PNR) flow/port_slice/mode_hold.tcl > $(SLICE)/8_mbist.log 2>&1 || { tail -20 $(SLICE)/8_mbist.log; exit 1; }

$(SLICE)/9_final.odb: $(SLICE)/8_mbist.odb $(call content,flow/port_slice/final.tcl)
	$(SLICE_ENV) $(PNR) flow/port_slice/final.tcl > $(SLICE)/9_final.log 2>&1 || { tail -20 $(SLICE)/9_final.log; exit 1; }

# GDS
# The cells' layouts merged into the final DEF by KLayout. The register files
# have no layout and stay empty cells.
gds-slice: $(SLICE)/port_slice.gds

$(SLICE)/port_slice.gds: $(SLICE)/9_final.odb $(call content,flow/lib/merge_gds.py)
	DEF=$(SLICE)/9_final.def GDS=$@ EMPTY_CELLS='fakeregfile_64x64' \
	  klayout -zz -r flow/lib/merge_gds.py > $(SLICE)/gds.log 2>&1 || { tail -20 $(SLICE)/gds.log; exit 1; }

# SCAN CHAINS
# The chain map handed to test, traced from the final layout.
scan-chains-slice: $(SLICE)/scan_chains.txt

$(SLICE)/scan_chains.txt: $(SLICE)/9_final.odb $(call content,scripts/scan_chains.py)
	python3 scripts/scan_chains.py $(SLICE)/9_final.def --chains 3 -o $@

# PICTURE
picture-slice: $(SLICE)/port_slice_placed.png

$(SLICE)/port_slice_placed.png: $(SLICE)/5_detail.odb $(call content,flow/lib/picture.tcl)
	PICTURE_DEF=$(SLICE)/5_detail.def PICTURE_PNG=$@ $(PICTURE) flow/lib/picture.tcl > $(SLICE)/picture.log 2>&1

picture-routed-slice: runs/port_slice_routed.png

runs/port_slice_routed.png: $(SLICE)/9_final.odb $(call content,flow/lib/picture.tcl)
	PICTURE_DEF=$(SLICE)/9_final.def PICTURE_PNG=$@ PICTURE_WIDTH=900 $(PICTURE) flow/lib/picture.tcl > $(SLICE)/picture_routed.log 2>&1

clean:
	rm -rf $(SLICE) $(TOP)/synth
-include flow/lightship_axi.mk
include flow/checks.mk
include tools/xcheck.mk
include project.mk
include tools/scan.mk
include tools/bist.mk
include tools/sva.mk
include flow/handoff.mk
include doc/docs.mk
