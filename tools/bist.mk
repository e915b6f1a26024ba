# MEMORY BIST ON THE NETLISTS
# The routed top with each slice as the slice's routed netlist, the cells and
# the clock gate as scan.mk gives them, so this file is included after it.
# The targets read the layout's outputs as they stand and never rebuild them.
BIST_DIR ?= $(or $(BUILD),build)/bist
BIST_SLICE_NETLIST ?= $(or $(SLICE),$(BIST_DIR:%/bist=%)/port_slice)/9_final.v
BIST_TOP_NETLIST ?= $(or $(TOP),$(BIST_DIR:%/bist=%)/lightship_axi)/9_final.v
BIST_THREADS ?= 4
BIST_SEED ?= 1
BIST_TB = tests/bist/bist_gate_pkg.sv tests/bist/bist_flop_probe.sv tests/bist/bist_gate_tb.sv

# The broken copy: one cell of one macro always reads 1.
BIST_BAD_SLICE ?= 5
BIST_BAD_MACRO ?= 2
BIST_BAD_CELL ?= +stuck_word=21 +stuck_bit=37 +stuck_value=1
BIST_BAD_MODEL = tests/cases/bist/fakeregfile_64x64_stuck.sv

# -timeout is in ticks of 1 ps, about four times the run.
BIST_SIM = poppy sim --top bist_gate_tb --seed $(BIST_SEED) --threads $(BIST_THREADS) \
  --build-threads $(BIST_THREADS) --timescale 1ns/1ps -timeout 10000000

# Rows of the result table: slice, macro, done, fail, status, instance.
BIST_ROWS = awk '$$1 ~ /^[0-9]+$$/ && $$6 ~ /^u_slice/'

.PHONY: bist-gate bist-gate-bad

# One run: folder, register file model, plusargs.
define bist_run
	$(call scan_inputs,$(BIST_SLICE_NETLIST),$(BIST_TOP_NETLIST))
	mkdir -p $(1)
	printf '%s\n' $(SCAN_DIR)/cells.v $(filter-out %fakeregfile_64x64.sv,$(SCAN_MODELS)) $(2) \
	  $(BIST_SLICE_NETLIST) $(BIST_TOP_NETLIST) $(BIST_TB) > $(1)/files.f
	$(BIST_SIM) --cache $(1)/cache -f $(1)/files.f +census=$(1)/census.txt $(3) > $(1)/sim.log 2>&1; echo $$? > $(1)/status
	@grep -E '^(stuck cell|resets|census|slice +macro|top BIST_STATUS|bist gate|ERROR|FATAL)|^ +[0-9]+ +[0-9]+ .* u_slice' $(1)/sim.log \
	  || tail -20 $(1)/sim.log
endef

# The last line of the log counts the 32 macros, the run's length and the ring reads.
bist-gate: $(SCAN_DIR)/cells.v
	$(call bist_run,$(BIST_DIR)/gate,$(filter %fakeregfile_64x64.sv,$(SCAN_MODELS)))
	@test "$$(cat $(BIST_DIR)/gate/status)" = 0 && grep -q '^34 passed, 0 failed$$' $(BIST_DIR)/gate/sim.log

# With one stuck cell, exactly that macro must fail and the other 31 pass.
bist-gate-bad: $(SCAN_DIR)/cells.v
	$(call bist_run,$(BIST_DIR)/bad,$(BIST_BAD_MODEL),$(BIST_BAD_CELL) \
	  +stuck_macro=bist_gate_tb.dut.u_slice$(BIST_BAD_SLICE).u_collar$(BIST_BAD_MACRO).u_sram.u_macro)
	@rows=$$($(BIST_ROWS) $(BIST_DIR)/bad/sim.log | wc -l); \
	  failing=$$($(BIST_ROWS) $(BIST_DIR)/bad/sim.log | awk '$$5 != "PASS" {printf "%s:%s:%s ", $$1, $$2, $$5}'); \
	  stuck=$$(grep -c '^stuck cell:' $(BIST_DIR)/bad/sim.log); \
	  test "$$(cat $(BIST_DIR)/bad/status)" != 0 -a "$$rows" = 32 -a "$$stuck" = 1 \
	    -a "$$failing" = "$(BIST_BAD_SLICE):$(BIST_BAD_MACRO):FAIL " && grep -q '^33 passed, 1 failed$$' $(BIST_DIR)/bad/sim.log \
	    && echo "stuck macro $(BIST_BAD_SLICE):$(BIST_BAD_MACRO) fails alone, as it must" || \
	  { echo "stuck macro $(BIST_BAD_SLICE):$(BIST_BAD_MACRO): $$stuck stuck models, $$rows table rows, not passing: $$failing"; exit 1; }
