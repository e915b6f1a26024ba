# PROTOCOL CHECKERS IN THE SIMULATOR
# The bench's own runs, read from the design description, with the checkers
# of tb/sva bound into every slave interface and stall monitor. The fragment
# can be read before the root Makefile sets BUILD, so the folder falls back
# to build/.
SVA_DIR ?= $(or $(BUILD),build)/sva
SVA_DESIGN ?= designs/lightship_axi.json
SVA_THREADS ?= 4
SVA_SEED ?= 1
# A file of runs, one line of plusargs each, replaces the design description's
# runs when set, and its logs go to their own folder.
SVA_RUNS ?=
SVA_BENCH ?= $(SVA_DIR)/bench
SVA_MODELS = models/ICGx1_ASAP7_75t_L.sv models/fakeregfile_64x64.sv
SVA_CHECKERS ?= tb/sva/slave_interface_checker.sv tb/sva/stall_monitor_checker.sv
SVA_BINDS = tb/sva/checker_binds.sv
# The held-word monitor binds into every cdc_word of the bench's own runs.
SVA_MONITORS = tb/cdc_word_monitor.sv
SVA_BAD_TB = tests/cases/sva/sva_bad_tb.sv
SVA_LIMIT_TB = tests/cases/sva/stall_limit_tb.sv

# Eight slices with two checkers each print their pass counts at the end.
SVA_INSTANCES = 16

# Each broken case and the one assertion that must fail in it; the clean
# case must end with none.
SVA_BAD_CASES = clean: refresh:u_port.a_refresh aw_held:u_port.a_aw_held w_held:u_port.a_w_held \
  ar_held:u_port.a_ar_held aw_kept:u_port.a_aw_kept w_kept:u_port.a_w_kept ar_kept:u_port.a_ar_kept \
  reset_late:u_port.a_aw_kept r_held:u_port.a_r_held b_held:u_port.a_b_held wlast:u_port.a_wlast \
  awlen:u_port.a_awlen rlast:u_port.a_rlast open:u_port.a_closed stall_early:u_monitor.a_stall_flag \
  stall_late:u_monitor.a_stall_flag stall_idle:u_monitor.a_stall_idle stall_clear:u_monitor.a_stall_clear \
  monitor_open:u_monitor.a_closed

# -timeout is in ticks of 1 ps, about twice the bench's own watchdog, and a
# run that hangs in zero time is stopped after two minutes.
SVA_SIM = timeout 120 poppy sim --seed $(SVA_SEED) --threads $(SVA_THREADS) --build-threads $(SVA_THREADS) \
  --timescale 1ns/1ps -timeout 120000000

.PHONY: sva sva-bad sva-limit bench-rates

# A run passes when the simulator exits 0 (no failed assertion), the bench
# prints its pass line and every checker instance has reported.
sva: $(SVA_CHECKERS) $(SVA_BINDS) $(SVA_MONITORS) $(SVA_DESIGN) $(SVA_RUNS) scripts/bench_list.py
	mkdir -p $(SVA_BENCH)
	{ printf '%s\n' $(SVA_MODELS); python3 scripts/bench_list.py files $(SVA_DESIGN); \
	  printf '%s\n' $(SVA_CHECKERS) $(SVA_BINDS) $(SVA_MONITORS); } > $(SVA_BENCH)/files.f
	$(if $(SVA_RUNS),cat $(SVA_RUNS),python3 scripts/bench_list.py runs $(SVA_DESIGN)) > $(SVA_BENCH)/runs.txt
	@top=$$(python3 scripts/bench_list.py top $(SVA_DESIGN)); status=0; number=0; \
	rm -f $(SVA_BENCH)/summary.txt; \
	while read -r plusargs; do \
	  number=$$((number + 1)); log=$(SVA_BENCH)/run$$number.log; start=$$(date +%s%N); \
	  $(SVA_SIM) --cache $(SVA_BENCH)/cache --top $$top -f $(SVA_BENCH)/files.f $$plusargs \
	    > $$log 2>&1 < /dev/null; code=$$?; \
	  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  reports=$$(grep -c '^SVA .* passes:' $$log); \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS$$' $$log && [ "$$reports" = $(SVA_INSTANCES) ]; then \
	    result=pass; else result=FAIL; status=1; fi; \
	  printf '%-40s %-4s %6d ms  exit %d, %d checker reports\n' "$$plusargs" $$result $$seconds $$code $$reports \
	    | tee -a $(SVA_BENCH)/summary.txt; \
	  if [ $$result = FAIL ]; then grep -A1 -E 'ProcAssertFail|^ERROR|BENCH FAIL' $$log | head -20; fi; \
	done < $(SVA_BENCH)/runs.txt; \
	test $$number -gt 0 || { echo "no bench runs in $(or $(SVA_RUNS),$(SVA_DESIGN))"; exit 1; }; \
	exit $$status

# The master port's rates under long Non-modifiable writes and the workload
# with random memory types, with the checkers bound as in sva.
bench-rates:
	$(MAKE) sva SVA_RUNS=tests/cases/bench_rates/runs.txt SVA_BENCH=$(SVA_DIR)/bench_rates

# A case passes when exactly its assertion fails and the harness reaches its
# end; the clean case must exit 0 with no failure.
sva-bad: $(SVA_CHECKERS) $(SVA_BAD_TB)
	mkdir -p $(SVA_DIR)/bad
	printf '%s\n' $(SVA_CHECKERS) $(SVA_BAD_TB) > $(SVA_DIR)/bad/files.f
	@status=0; rm -f $(SVA_DIR)/bad/summary.txt; \
	for entry in $(SVA_BAD_CASES); do \
	  name=$${entry%%:*}; expected=$${entry#*:}; log=$(SVA_DIR)/bad/$$name.log; \
	  $(SVA_SIM) --cache $(SVA_DIR)/bad/cache --top sva_bad_tb -f $(SVA_DIR)/bad/files.f +case=$$name \
	    > $$log 2>&1 < /dev/null; code=$$?; \
	  fired=$$(grep -o 'Scope: [^ ]*' $$log | sed 's/.*\.\([^.]*\.[^.]*\)$$/\1/' | sort -u | paste -sd ' ' -); \
	  if ! grep -q "^SVA case $$name done$$" $$log; then result=FAIL; \
	  elif [ -z "$$expected" ] && [ $$code -eq 0 ] && [ -z "$$fired" ]; then result=pass; \
	  elif [ -n "$$expected" ] && [ $$code -ne 0 ] && [ "$$fired" = "$$expected" ]; then result=pass; \
	  else result=FAIL; fi; \
	  test $$result = pass || status=1; \
	  printf '%-12s expected %-24s fired %-24s %s\n' $$name "$${expected:-none}" "$${fired:-none}" $$result \
	    | tee -a $(SVA_DIR)/bad/summary.txt; \
	done; \
	exit $$status

# The monitor alone, with the checker bound, under a STALL_LIMIT lowered
# below the stall cycles a burst already has. It fails on the current RTL
# and is kept out of ci as a listed miss.
sva-limit: $(SVA_CHECKERS) $(SVA_BINDS) $(SVA_LIMIT_TB) rtl/slice/stall_monitor.sv
	mkdir -p $(SVA_DIR)/limit
	printf '%s\n' rtl/slice/stall_monitor.sv $(SVA_CHECKERS) $(SVA_BINDS) $(SVA_LIMIT_TB) > $(SVA_DIR)/limit/files.f
	$(SVA_SIM) --cache $(SVA_DIR)/limit/cache --top stall_limit_tb -f $(SVA_DIR)/limit/files.f \
	  > $(SVA_DIR)/limit/sim.log 2>&1 < /dev/null; code=$$?; \
	  grep -E '^SVA limit case|Scope:' $(SVA_DIR)/limit/sim.log; \
	  test $$code -eq 0 && grep -q '^SVA limit case' $(SVA_DIR)/limit/sim.log
