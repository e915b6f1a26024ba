# SIGN-OFF, BENCH AND MODELS
# The sign-off command judges; these targets only call it and the models.
.PHONY: bench mutants model early-top-synth ci signoff-slice signoff-top handoff signoff

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= $(THREADS)

bench:
	signoff run -j $(SIGNOFF_JOBS) signoff/lightship_axi.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench_top
	signoff run -j $(SIGNOFF_JOBS) signoff/port_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_slice

mutants:
	signoff run -j $(SIGNOFF_JOBS) signoff/lightship_axi.toml --only mutants --out $(SIGNOFF_OUT)/mutants_top

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

# The top's early check in CI runs on its synthesized netlist.
early-top-synth: $(TOP_NETLIST) abstract-slice
	signoff run -j $(SIGNOFF_JOBS) signoff/lightship_axi.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/lightship_axi.early_synth

# The top's early check takes the slice's views from its placed database, so
# that CI needs no routing.
ci:
	$(MAKE) bench
	$(MAKE) mutants
	$(MAKE) ci-flow
	$(MAKE) early-slice
	$(MAKE) check-floorplan
	$(MAKE) ABSTRACT_STAGE=5_detail early-top-synth
	$(MAKE) xcheck
	$(MAKE) cdc-word
	$(MAKE) sva
	$(MAKE) bench-rates
	$(MAKE) sva-bad
	$(MAKE) pin-order-bad
	$(MAKE) check-handoff-sdc-bad
	$(MAKE) repeater-moves-bad
	$(MAKE) final-checks-bad
	$(MAKE) register-file-power-bad

# SIGNOFF_ARGS passes options such as --record to the whole runs.
signoff-slice:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/port_slice.toml --out $(SIGNOFF_OUT)/port_slice

signoff-top:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/lightship_axi.toml --out $(SIGNOFF_OUT)/lightship_axi

# HAND-OFF AND SIGN-OFF
# Every level from the checkout to GDS, the views the top and the SoC need,
# then the command at both levels and the project's own checks. Each step
# runs even if one before it failed, and the target fails if any did.
handoff: gds-slice abstract-slice scan-chains-slice gds-top scan-chains-top handoff-views

signoff: handoff
	status=0; \
	for target in signoff-slice signoff-top scan-shift bist-gate bist-gate-bad xcheck flat-timing-top flat-timing-bad final-checks repeater-moves-top register-file-power; do \
	  $(MAKE) $$target || { echo "make signoff: $$target failed"; status=1; }; \
	done; exit $$status
