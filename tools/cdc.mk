# HELD-WORD CROSSING IN THE SIMULATOR
# cdc_word alone, in both clock ratios it is used with, under resets swept
# across its handshake. The fragment can be read before the root Makefile
# sets BUILD, so the folder falls back to build/.
CDC_DIR ?= $(or $(BUILD),build)/cdc_word
CDC_WORD_RTL ?= rtl/common/cdc_word.sv
CDC_RTL = $(CDC_WORD_RTL) $(filter-out %/cdc_word.sv,$(sort $(wildcard rtl/common/*.sv)))
CDC_TB = tests/cdc_word/cdc_word_tb.sv
CDC_THREADS ?= 2
CDC_SEED ?= 1
CDC_ROUNDS ?= 1000

# Each run: name, source period and destination period in ps, and whether
# the periods are fixed. The locked run has the source exactly six times
# slower, where a sampled toggle would alias.
CDC_RATIOS = fast_source:910:5003:drift slow_source:5003:909:drift locked_slow_source:5454:909:locked

# -timeout is in ticks of 1 ps, about four times a round of the slower run,
# and a run that hangs in zero time is stopped after ten minutes.
CDC_SIM = timeout 600 poppy sim --top cdc_word_tb --seed $(CDC_SEED) --threads $(CDC_THREADS) \
  --build-threads $(CDC_THREADS) --timescale 1ns/1ps -timeout $$(( $(CDC_ROUNDS) * 20000000 ))

.PHONY: cdc-word

# A run passes when the simulator exits 0, so no assertion failed and no
# error was reported, and the bench prints its pass line.
cdc-word: $(CDC_RTL) $(CDC_TB)
	mkdir -p $(CDC_DIR)
	printf '%s\n' $(CDC_RTL) $(CDC_TB) > $(CDC_DIR)/files.f
	@status=0; rm -f $(CDC_DIR)/summary.txt; \
	for entry in $(CDC_RATIOS); do \
	  IFS=: read -r name source destination clocks <<< "$$entry"; log=$(CDC_DIR)/$$name.log; start=$$(date +%s%N); \
	  $(CDC_SIM) --cache $(CDC_DIR)/cache -f $(CDC_DIR)/files.f +rounds=$(CDC_ROUNDS) \
	    +source_period=$$source +destination_period=$$destination $$([ $$clocks = locked ] && echo +locked) \
	    > $$log 2>&1 < /dev/null; code=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$code -eq 0 ] && grep -q '^cdc word PASS$$' $$log; then result=pass; else result=FAIL; status=1; fi; \
	  printf '%-12s %-4s %6d ms  exit %d\n' $$name $$result $$milliseconds $$code | tee -a $(CDC_DIR)/summary.txt; \
	  grep -E '^(cdc_word:|requests|synchronizer|source resets|destination resets|held word|first loads|captures of)' $$log \
	    | sed 's/^/  /' | tee -a $(CDC_DIR)/summary.txt; \
	  if [ $$result = FAIL ]; then grep -m 6 -E '^ERROR' $$log; fi; \
	done; \
	exit $$status
