# FINAL CHECKS
# The project's own targets on both final layouts, beyond what the sign-off
# command judges. The router writes its figures into reports, and the script
# judges them; every report ends with a line of its own, so a run that stopped
# early is never read as a pass.
.PHONY: final-checks final-checks-bad

CHECKS_OUT ?= $(BUILD)/checks
FINAL_CHECKS := python3 scripts/final_checks.py
CHECK_TCL := flow/checks/session.tcl
CHECK_SLICE_CLOCKS := $(CHECKS_OUT)/port_slice_clocks_SS.txt $(CHECKS_OUT)/port_slice_clocks_FF.txt
CHECK_TOP_CLOCKS := $(CHECKS_OUT)/lightship_axi_clocks_SS.txt $(CHECKS_OUT)/lightship_axi_clocks_FF.txt
CHECK_MACRO_PATHS := $(CHECKS_OUT)/port_slice_macro_func.txt $(CHECKS_OUT)/port_slice_macro_mbist.txt
CHECK_BUDGETS := $(foreach mode,func mbist,$(CHECKS_OUT)/lightship_axi_budgets_$(mode)_SS.txt $(CHECKS_OUT)/lightship_axi_budgets_$(mode)_FF.txt)
CHECK_REPORTS := $(CHECK_SLICE_CLOCKS) $(CHECK_TOP_CLOCKS) $(CHECK_MACRO_PATHS) $(CHECK_BUDGETS)

# ROUTER REPORTS
# Each report is written aside and moved in place once the run has ended.
$(CHECKS_OUT)/port_slice_clocks_%.txt: $(SLICE)/9_final.odb $(call content,flow/checks/clocks.tcl) $(call content,$(CHECK_TCL))
	mkdir -p $(CHECKS_OUT)
	$(SLICE_ENV) MODE=func CHECK_CORNER=$* THREADS=$(THREADS) CHECK_REPORT=$@.part $(PNR) flow/checks/clocks.tcl \
	  > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
	mv $@.part $@

$(CHECKS_OUT)/lightship_axi_clocks_%.txt: $(TOP)/9_final.odb $(call content,flow/checks/clocks.tcl) $(call content,$(CHECK_TCL))
	mkdir -p $(CHECKS_OUT)
	$(TOP_ENV) MODE=func CHECK_CORNER=$* THREADS=$(THREADS) CHECK_REPORT=$@.part $(PNR) flow/checks/clocks.tcl \
	  > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
	mv $@.part $@

# Register file paths are held at the slow corner, where setup is tight.
$(CHECKS_OUT)/port_slice_macro_%.txt: $(SLICE)/9_final.odb $(call content,flow/checks/macro_paths.tcl) \
  $(call content,$(CHECK_TCL))
	mkdir -p $(CHECKS_OUT)
	$(SLICE_ENV) MODE=$* CHECK_CORNER=SS THREADS=$(THREADS) CHECK_REPORT=$@.part $(PNR) flow/checks/macro_paths.tcl \
	  > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
	mv $@.part $@

$(CHECKS_OUT)/lightship_axi_budgets_%.txt: $(TOP)/9_final.odb $(SLICE_LIB_SS) $(SLICE_LIB_FF) \
  $(call content,flow/checks/slice_budgets.tcl) $(call content,$(CHECK_TCL))
	mkdir -p $(CHECKS_OUT)
	$(TOP_ENV) MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) THREADS=$(THREADS) CHECK_REPORT=$@.part \
	  $(PNR) flow/checks/slice_budgets.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
	mv $@.part $@

# The slice's own margins against its port budgets, for the budget note.
.PHONY: slice-port-margins
slice-port-margins: $(CHECKS_OUT)/port_slice_ports_SS.txt $(CHECKS_OUT)/port_slice_ports_FF.txt
	cat $^

$(CHECKS_OUT)/port_slice_ports_%.txt: $(SLICE)/9_final.odb $(call content,flow/checks/slice_ports.tcl) $(call content,$(CHECK_TCL))
	mkdir -p $(CHECKS_OUT)
	$(SLICE_ENV) MODE=func CHECK_CORNER=$* THREADS=$(THREADS) CHECK_REPORT=$@.part $(PNR) flow/checks/slice_ports.tcl \
	  > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
	mv $@.part $@

# JUDGEMENT
# Every check runs, and the target fails if any of them missed or could not read its input.
final-checks: $(SLICE)/9_final.odb $(TOP)/9_final.odb $(SLICE_LEF) $(CHECK_REPORTS) scripts/final_checks.py \
  $(SLICE)/scan_chains.txt $(TOP)/scan_chains.txt
	mkdir -p $(CHECKS_OUT)
	status=0; \
	for check in \
	  "cells cells $(SLICE)/9_final.def $(TOP)/9_final.def" \
	  "strip strip $(TOP)/9_final.def $(SLICE_LEF)" \
	  "utilization utilization $(SLICE)/9_final.def --start $(SLICE)/1_floorplan.def" \
	  "clocks clocks --slice $(CHECK_SLICE_CLOCKS) --top $(CHECK_TOP_CLOCKS)" \
	  "macro_paths macro-paths $(CHECK_MACRO_PATHS)" \
	  "budgets budgets --top $(CHECK_BUDGETS) --slice-clocks $(CHECK_SLICE_CLOCKS)" \
	  "clock_slew clock-slew $(sort $(wildcard constraints/*.sdc))" \
	  "scan_ports scan-ports --slice-map $(SLICE)/scan_chains.txt --top-map $(TOP)/scan_chains.txt constraints/lightship_axi_ports.sdc constraints/lightship_axi_shift.sdc"; do \
	  set -- $$check; name=$$1; shift; \
	  $(FINAL_CHECKS) "$$@" > $(CHECKS_OUT)/$$name.txt; code=$$?; \
	  cat $(CHECKS_OUT)/$$name.txt; echo; \
	  [ $$code -eq 0 ] || { echo "final check $$name failed"; status=1; }; \
	done; exit $$status

# BAD INPUTS
# Each case must be judged a miss (exit 1), and the cut-short report must be
# refused as unreadable (exit 2).
BAD := tests/cases/final_checks
final-checks-bad: scripts/final_checks.py
	status=0; \
	for check in \
	  "1 cells $(BAD)/slvt_heavy.def" \
	  "1 strip $(BAD)/wide_channel.def $(BAD)/port_slice.lef" \
	  "1 strip $(BAD)/turned_slice.def $(BAD)/port_slice.lef" \
	  "1 utilization $(BAD)/dense_slice.def --start $(BAD)/dense_slice.def" \
	  "1 clocks --slice $(BAD)/skewed_clocks_SS.txt" \
	  "1 macro-paths $(BAD)/short_macro_slack.txt" \
	  "1 macro-paths $(BAD)/short_gate_enable_slack.txt" \
	  "1 macro-paths $(BAD)/slow_macro_clock.txt" \
	  "2 macro-paths $(BAD)/cut_short_macro_report.txt" \
	  "1 budgets --modes func --top $(BAD)/late_input_func_SS.txt $(BAD)/late_input_func_FF.txt --slice-clocks $(BAD)/slice_clocks_SS.txt $(BAD)/slice_clocks_FF.txt" \
	  "1 clock-slew $(BAD)/clock_slew_limit.sdc" \
	  "1 scan-ports --slice-map $(BAD)/slice_chains.txt --top-map $(BAD)/top_chains.txt $(BAD)/ring_scan_outputs_24.sdc"; do \
	  set -- $$check; expected=$$1; shift; \
	  $(FINAL_CHECKS) "$$@" | tail -3; code=$${PIPESTATUS[0]}; \
	  if [ $$code -eq $$expected ]; then echo "rejected as expected: $$*"; \
	  else echo "NOT rejected (exit $$code, wanted $$expected): $$*"; status=1; fi; echo; \
	done; exit $$status

# REPEATER MOVES
# How far each planned bus repeater lies in the final layout from the place
# that the repeater stage planned for it; judged against 10 um, under a tenth
# of the plan's 130 um stage. The bad inputs: a repeater planned 25 um from
# its place, one that the layout lacks (both misses, exit 1), and a list cut
# short (unreadable, exit 2); a list within 1 um must pass.
.PHONY: repeater-moves-top repeater-moves-bad
REPEATER_MOVES := python3 scripts/repeater_moves.py
repeater-moves-top: $(TOP)/9_final.odb scripts/repeater_moves.py
	mkdir -p $(CHECKS_OUT)
	$(REPEATER_MOVES) $(TOP)/3_repeaters_planned.txt $(TOP)/9_final.def > $(CHECKS_OUT)/lightship_axi_repeater_moves.txt; \
	  code=$$?; cat $(CHECKS_OUT)/lightship_axi_repeater_moves.txt; exit $$code

MOVES_BAD := tests/cases/repeater_moves
repeater-moves-bad: scripts/repeater_moves.py
	status=0; \
	for check in "1 far" "1 extra" "2 cut_short" "0 near"; do \
	  set -- $$check; \
	  $(REPEATER_MOVES) $(MOVES_BAD)/planned_$$2.txt $(MOVES_BAD)/layout.def | tail -1; code=$${PIPESTATUS[0]}; \
	  if [ $$code -eq $$1 ]; then echo "judged as expected: planned_$$2 (exit $$code)"; \
	  else echo "NOT judged as expected (exit $$code, wanted $$1): planned_$$2"; status=1; fi; \
	done; exit $$status

# BUS NETS
# Transition on the nets of the planned repeaters, and the slack of the paths
# through them, for the bus plan's record; reported, not judged.
.PHONY: bus-nets-top
bus-nets-top: $(CHECKS_OUT)/lightship_axi_bus_SS.txt $(CHECKS_OUT)/lightship_axi_bus_FF.txt
	cat $^

$(CHECKS_OUT)/lightship_axi_bus_%.txt: $(TOP)/9_final.odb $(call content,flow/checks/bus_nets.tcl) $(call content,$(CHECK_TCL))
	mkdir -p $(CHECKS_OUT)
	$(TOP_ENV) MODE=func CHECK_CORNER=$* THREADS=$(THREADS) CHECK_REPORT=$@.part $(PNR) flow/checks/bus_nets.tcl \
	  > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
	mv $@.part $@

# REGISTER FILE POWER
# The slice's power by class from the sign-off runs of both levels, with the
# register files by part and their enables' duty in the workload; reported,
# not judged. Each macro carries the specification's 2.5 mW on top of its
# Liberty power. The bad input lacks one enable's activity and must stop the
# report (exit 1) for that reason.
.PHONY: register-file-power register-file-power-bad
REGISTER_FILE_POWER := python3 scripts/register_file_power.py \
  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib --allowance-mw 2.5
register-file-power:
	mkdir -p $(CHECKS_OUT)
	$(REGISTER_FILE_POWER) "this build=$(SIGNOFF_OUT)/port_slice,$(SIGNOFF_OUT)/lightship_axi" \
	  > $(CHECKS_OUT)/register_file_power.txt
	cat $(CHECKS_OUT)/register_file_power.txt

register-file-power-bad: scripts/register_file_power.py
	mkdir -p $(CHECKS_OUT)
	$(REGISTER_FILE_POWER) "bad=tests/cases/register_file_power/no_activity" > $(CHECKS_OUT)/register_file_power_bad.txt 2>&1; code=$$?; \
	cat $(CHECKS_OUT)/register_file_power_bad.txt; \
	if [ $$code -eq 1 ] && grep -q "no activity for u_collar0.u_sram.u_macro.wen_in" $(CHECKS_OUT)/register_file_power_bad.txt; then \
	  echo "rejected as expected: no_activity"; \
	else echo "NOT rejected for the missing enable (exit $$code): no_activity"; exit 1; fi
