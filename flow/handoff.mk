# HAND-OFF VIEWS
# What the SoC takes of both levels, gathered into one folder a level. The
# top's LEF and Liberty are written as the slice's are, one session a corner.
.PHONY: handoff-views views-top view-arcs-top check-handoff-sdc-bad

HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func mbist shift
SLICE_LIB_TT ?= $(SLICE)/abstract/port_slice_TT.lib
HANDOFF_SDC := python3 scripts/handoff_sdc.py

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))

handoff-views: $(call handoff_files,port_slice) $(call handoff_files,lightship_axi)

# TOP VIEWS
views-top: $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/abstract/lightship_axi_$(corner).lib)

$(TOP)/abstract/lightship_axi_%.lib: $(TOP)/9_final.odb $(SLICE)/abstract/port_slice_%.lib \
  $(call content,flow/lib/abstract.tcl) $(call content,$(TOP_SDC))
	$(TOP_ENV) SLICE_LIB_TT=$(SLICE_LIB_TT) CORNERS=$* ABSTRACT_STAGE=9_final $(PNR) flow/lib/abstract.tcl \
	  > $(TOP)/abstract_$*.log 2>&1 || { tail -20 $(TOP)/abstract_$*.log; exit 1; }

# A few of the top view's arcs, timed as a cell and flat across both levels.
ARC_INPUTS ?= s0_axi_wdata[0] s4_axi_awvalid m_axi_rdata[0]
ARC_OUTPUTS ?= m_axi_awvalid s0_axi_rdata[0]
ARC_ENV = THREADS=$(THREADS) ARC_INPUTS="$(ARC_INPUTS)" ARC_OUTPUTS="$(ARC_OUTPUTS)"
view-arcs-top: $(TOP)/9_final.odb $(TOP)/abstract/lightship_axi_SS.lib $(TOP)/abstract/lightship_axi_FF.lib \
  flow/lightship_axi/view_arcs.tcl scripts/view_arcs.py
	mkdir -p $(TOP)/view_arcs
	set -o pipefail; for corner in SS FF; do \
	  $(ARC_ENV) CORNER=$$corner VIEW=$(TOP)/abstract/lightship_axi_$$corner.lib ARC_RECORD=$(TOP)/view_arcs/view_$$corner.txt \
	    $(PNR) flow/lightship_axi/view_arcs.tcl > $(TOP)/view_arcs/view_$$corner.log 2>&1 || exit 1; \
	  $(ARC_ENV) CORNER=$$corner SLICE_NETLIST=$(SLICE)/9_final.v TOP_NETLIST=$(TOP)/9_final.v SLICE_SPEF=$(SLICE)/9_final.spef \
	    TOP_SPEF=$(TOP)/9_final.spef ARC_RECORD=$(TOP)/view_arcs/flat_$$corner.txt \
	    $(PNR) flow/lightship_axi/view_arcs.tcl > $(TOP)/view_arcs/flat_$$corner.log 2>&1 || exit 1; \
	  python3 scripts/view_arcs.py $$corner $(TOP)/abstract/lightship_axi_$$corner.lib $(TOP)/view_arcs/view_$$corner.txt \
	    $(TOP)/view_arcs/flat_$$corner.txt || exit 1; \
	done | tee $(TOP)/view_arcs/arcs.txt

# COLLECTION
# $(1) is the design, $(2) its build folder, $(3) its environment and $(4) its
# constraint files. The SDC of a mode and corner is written from the routed
# layout, checked for anything but plain SDC, read back in a session of its
# own, and kept only if its worst slacks agree with those of the mode's own
# constraints.
sdc_mode = $(word 1,$(subst _, ,$(1)))
sdc_corner = $(word 2,$(subst _, ,$(1)))

define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)/$(1).gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(2)/abstract/$(1)_SS.lib
	mkdir -p $$(@D)
	cp $(2)/abstract/$(1).lef $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(2)/abstract/$(1)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(2)/abstract/$(1)_%.lib
	mkdir -p $$(@D)
	cp $(2)/abstract/$(1)_$$*.spef $$@

$(HANDOFF)/$(1)/$(1).v: $(2)/9_final.odb
	mkdir -p $$(@D)
	cp $(2)/9_final.v $$@

$(HANDOFF)/$(1)/$(1)_scan_chains.txt: $(2)/scan_chains.txt
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.sdc: $(2)/9_final.odb $(5) $(call content,flow/lib/handoff_sdc.tcl) \
  $(call content,scripts/handoff_sdc.py) $(call content,$(4))
	mkdir -p $$(@D) $(2)/plain_sdc
	$(3) MODE=$$(call sdc_mode,$$*) SDC=constraints/$(1)_$$(call sdc_mode,$$*).sdc CORNERS=$$(call sdc_corner,$$*) \
	  THREADS=$(THREADS) SLACKS=$(2)/plain_sdc/$$*_original.txt PLAIN_SDC=$$@.part $(PNR) flow/lib/handoff_sdc.tcl \
	  > $(2)/plain_sdc/$$*_write.log 2>&1 || { tail -20 $(2)/plain_sdc/$$*_write.log; exit 1; }
	$(HANDOFF_SDC) plain $$@.part
	$(3) MODE=$$(call sdc_mode,$$*) SDC=constraints/$(1)_$$(call sdc_mode,$$*).sdc CORNERS=$$(call sdc_corner,$$*) \
	  THREADS=$(THREADS) SLACKS=$(2)/plain_sdc/$$*_plain.txt CHECK_SDC=$$@.part $(PNR) flow/lib/handoff_sdc.tcl \
	  > $(2)/plain_sdc/$$*_check.log 2>&1 || { tail -20 $(2)/plain_sdc/$$*_check.log; exit 1; }
	$(HANDOFF_SDC) compare $(2)/plain_sdc/$$*_original.txt $(2)/plain_sdc/$$*_plain.txt \
	  > $(2)/plain_sdc/$$*_compare.txt || { cat $(2)/plain_sdc/$$*_compare.txt; exit 1; }
	mv $$@.part $$@
endef

# The top's sessions read the slices' views.
SLICE_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(SLICE)/abstract/port_slice_$(corner).lib)
$(eval $(call handoff_level,port_slice,$(SLICE),$(SLICE_ENV),$(SLICE_SDC),))
$(eval $(call handoff_level,lightship_axi,$(TOP),$(TOP_ENV) SLICE_LIB_TT=$(SLICE_LIB_TT),$(TOP_SDC),$(SLICE_VIEWS)))

# The checks must reject constraints that still need the helper, and plain
# constraints that read better or worse than the mode's own: the second case
# is the top's output hold at FF from a file that drops the clock path credit.
check-handoff-sdc-bad: scripts/handoff_sdc.py
	! $(HANDOFF_SDC) plain tests/cases/handoff_sdc/referenced_func.sdc
	! $(HANDOFF_SDC) compare tests/cases/handoff_sdc/top_func_FF_original.txt tests/cases/handoff_sdc/top_func_FF_no_credit.txt
	! $(HANDOFF_SDC) compare tests/cases/handoff_sdc/func_SS_original.txt tests/cases/handoff_sdc/func_SS_optimistic.txt
