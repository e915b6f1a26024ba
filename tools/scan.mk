# SCAN SHIFT
# Yosys writes the cell models from the Liberty but leaves out the clock
# gate, which takes its model from models/. The targets read the layout's
# outputs as they stand and never rebuild them.
SCAN_DIR ?= $(or $(BUILD),build)/scan
SCAN_SLICE_DIR ?= $(or $(SLICE),$(SCAN_DIR:%/scan=%)/port_slice)
SCAN_TOP_DIR ?= $(or $(TOP),$(SCAN_DIR:%/scan=%)/lightship_axi)
SCAN_THREADS ?= 4
SCAN_SEED ?= 1

SCAN_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*))
SCAN_MODELS = models/ICGx1_ASAP7_75t_L.sv models/fakeregfile_64x64.sv
SCAN_TB = tests/scan/scan_check_pkg.sv tests/scan/scan_macro_check.sv tests/scan/scan_shift_tb.sv

SCAN_SLICE_NETLIST ?= $(SCAN_SLICE_DIR)/9_final.v
SCAN_SLICE_MAP ?= $(SCAN_SLICE_DIR)/scan_chains.txt

# The top's latest stage from stitching on, with the traced map once it exists.
SCAN_TOP_STAGES = 9_final 8_eco 8_route 7_global_route 6_clock 5_detail 4_repair 3_stitch
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(foreach stage,$(SCAN_TOP_STAGES),$(SCAN_TOP_DIR)/$(stage).v)))
SCAN_TOP_MAP ?= $(firstword $(wildcard $(SCAN_TOP_DIR)/scan_chains.txt $(SCAN_TOP_DIR)/3_stitch_chains.txt))

# The broken copy: chain 1 cut, chain 2 one flop short, chain 0 intact.
SCAN_BAD_CUT ?= 1:1000
SCAN_BAD_SKIP ?= 2:500

# -timeout is in ticks of 1 ps, about four times the longest run.
SCAN_SIM = poppy sim --top scan_shift_tb --seed $(SCAN_SEED) --threads $(SCAN_THREADS) \
  --build-threads $(SCAN_THREADS) --timescale 1ns/1ps -timeout 100000000

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-bad scan-report

scan-shift: scan-report scan-shift-slice scan-shift-bad scan-shift-top

$(SCAN_DIR)/cells.v: $(SCAN_LIBERTY)
	@test -n "$(SCAN_LIBERTY)" || { echo "no ASAP7 Liberty under $(FLOW_HOME)"; exit 1; }
	mkdir -p $(SCAN_DIR)
	yosys -q -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	  > $(SCAN_DIR)/cells.log 2>&1 || { tail -5 $(SCAN_DIR)/cells.log; rm -f $@; exit 1; }

# A map that belongs to another layout shows up as a failing chain, so only
# the presence of both files is checked here.
define scan_inputs
	@for file in $(1) $(2); do test -s "$$file" || { echo "missing $$file"; exit 1; }; done
endef

# One run: folder, netlists, chain table, DUT, scan ports, macro count.
define scan_run
	mkdir -p $(1)
	printf '%s\n' $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(2) $(SCAN_TB) > $(1)/files.f
	$(SCAN_SIM) --cache $(1)/cache -D SCAN_DUT=$(4) -D SCAN_PORTS=$(5) -f $(1)/files.f \
	  +chains=$(3) +macros=$(6) > $(1)/sim.log 2>&1; echo $$? > $(1)/status
endef

scan-report:
	$(call scan_inputs,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_MAP))
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_report.py --slice $(SCAN_SLICE_MAP) $(if $(SCAN_TOP_MAP),--top $(SCAN_TOP_MAP)) \
	  --table $(SCAN_DIR)/report_table.txt -o $(SCAN_DIR)/chain_lengths.txt

# The last line of each log counts the chains that pass.
scan-shift-slice: $(SCAN_DIR)/cells.v
	$(call scan_inputs,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_MAP))
	mkdir -p $(SCAN_DIR)/slice
	python3 scripts/scan_report.py --slice $(SCAN_SLICE_MAP) --table $(SCAN_DIR)/slice/chains.txt -o $(SCAN_DIR)/slice/chain_lengths.txt > /dev/null
	$(call scan_run,$(SCAN_DIR)/slice,$(SCAN_SLICE_NETLIST),$(SCAN_DIR)/slice/chains.txt,port_slice,3,4)
	@grep -E '^ *[0-9]+ .*(PASS|FAIL)$$|^macros:|^scan shift:' $(SCAN_DIR)/slice/sim.log || tail -20 $(SCAN_DIR)/slice/sim.log
	@test "$$(cat $(SCAN_DIR)/slice/status)" = 0 && grep -q '^scan shift: [0-9]* shifts, 3 of 3 chains pass$$' $(SCAN_DIR)/slice/sim.log

# A copy of the slice with one chain cut and another a flop short must fail
# in exactly those two chains, while the third still passes.
scan-shift-bad: $(SCAN_DIR)/cells.v
	$(call scan_inputs,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_MAP))
	mkdir -p $(SCAN_DIR)/bad
	python3 scripts/scan_break.py $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_MAP) --cut $(SCAN_BAD_CUT) --skip $(SCAN_BAD_SKIP) \
	  -o $(SCAN_DIR)/bad/port_slice_broken.v | tee $(SCAN_DIR)/bad/breaks.txt
	python3 scripts/scan_report.py --slice $(SCAN_SLICE_MAP) --table $(SCAN_DIR)/bad/chains.txt -o $(SCAN_DIR)/bad/chain_lengths.txt > /dev/null
	$(call scan_run,$(SCAN_DIR)/bad,$(SCAN_DIR)/bad/port_slice_broken.v,$(SCAN_DIR)/bad/chains.txt,port_slice,3,4)
	@grep -E '^ *[0-9]+ .*(PASS|FAIL)$$|^scan shift:' $(SCAN_DIR)/bad/sim.log || tail -20 $(SCAN_DIR)/bad/sim.log
	@failed=$$(grep -E '^ *[0-9]+ .*FAIL$$' $(SCAN_DIR)/bad/sim.log | awk '{print $$1}' | sort -n | tr '\n' ' '); \
	  broken=$$(echo $(SCAN_BAD_CUT) $(SCAN_BAD_SKIP) | tr ' ' '\n' | cut -d: -f1 | sort -n | tr '\n' ' '); \
	  test "$$(cat $(SCAN_DIR)/bad/status)" != 0 -a "$$failed" = "$$broken" && echo "broken chains $$broken fail as they must" || \
	  { echo "broken chains $$broken, failing chains $$failed"; exit 1; }

# The top with its eight slices as the slice's routed netlist.
scan-shift-top: $(SCAN_DIR)/cells.v
	@test -n "$(SCAN_TOP_NETLIST)" -a -n "$(SCAN_TOP_MAP)" || { echo "the top has no stitched netlist or chain map yet"; exit 1; }
	$(call scan_inputs,$(SCAN_TOP_NETLIST),$(SCAN_TOP_MAP))
	$(call scan_inputs,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_MAP))
	mkdir -p $(SCAN_DIR)/top
	python3 scripts/scan_report.py --slice $(SCAN_SLICE_MAP) --top $(SCAN_TOP_MAP) --table $(SCAN_DIR)/top/chains.txt -o $(SCAN_DIR)/top/chain_lengths.txt > /dev/null
	$(call scan_run,$(SCAN_DIR)/top,$(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST),$(SCAN_DIR)/top/chains.txt,lightship_axi,30,32)
	@grep -E '^ *[0-9]+ .*(PASS|FAIL)$$|^macros:|^scan shift:' $(SCAN_DIR)/top/sim.log || tail -20 $(SCAN_DIR)/top/sim.log
	@test "$$(cat $(SCAN_DIR)/top/status)" = 0 && grep -q '^scan shift: [0-9]* shifts, 30 of 30 chains pass$$' $(SCAN_DIR)/top/sim.log
