# The fragment can be read before the root Makefile sets BUILD, so the folder falls back to build/.
XCHECK_DIR ?= $(or $(BUILD),build)/xcheck
XCHECK_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
XCHECK_MODELS ?= $(sort $(wildcard models/*.sv))
XCHECK_TB ?= tests/xcheck/reset_xcheck_tb.sv
XCHECK_THREADS ?= 4
XCHECK_SEED ?= 1

# -timeout is in ticks of 1 ps and stops a run that hangs at about 2 us.
XCHECK_SIM = poppy sim --top reset_xcheck_tb --seed $(XCHECK_SEED) \
  --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) \
  --cache $(XCHECK_DIR)/cache --status $(XCHECK_DIR)/status.txt --status-ended -timeout 2000000

.PHONY: xcheck

# The last line of the log is the count of passed and failed checks.
xcheck: $(XCHECK_TB) $(XCHECK_RTL) $(XCHECK_MODELS)
	@test -n "$(filter %lightship_axi.sv,$(XCHECK_RTL))" || { echo "lightship_axi RTL is missing"; exit 1; }
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_MODELS) $(XCHECK_RTL) $(XCHECK_TB) > $(XCHECK_DIR)/files.f
	$(XCHECK_SIM) -f $(XCHECK_DIR)/files.f > $(XCHECK_DIR)/sim.log 2>&1; status=$$?; \
	  tail -1 $(XCHECK_DIR)/sim.log; \
	  grep -q '^[0-9]* passed, 0 failed$$' $(XCHECK_DIR)/sim.log && test $$status -eq 0 || { grep -E '^(FAIL|ERROR)' $(XCHECK_DIR)/sim.log | head -20; exit 1; }
