# Testbench runs in the simulator

BENCH_SIMULATOR ?= poppy
BENCH_SIM_FILES = $(BENCH_DIR)/sim_files.f

$(BENCH_SIM_FILES): $(BENCH_SOURCES) $(BENCH_RTL_LIST) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_MODEL_DEFINES) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $@

# All runs of the testbench in four-state simulation
.PHONY: bench-sim
bench-sim: $(BENCH_SIM_FILES) $(BENCH_DATA)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/sim_$$run.log; \
	  t0=$$(date +%s.%N); \
	  $(BENCH_SIMULATOR) sim -f $(BENCH_SIM_FILES) --top evb_tb --timescale 1ns/1ps --threads $(BENCH_THREADS) \
	    +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2> $$log.messages; \
	  status=$$?; \
	  t1=$$(date +%s.%N); \
	  if [ $$status -eq 0 ] && $(call bench_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf 'bench-sim: %-14s %s %5.1f s  %s\n' $$run $$verdict $$(echo "$$t1 - $$t0" | bc) \
	    "$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | paste -sd ',' | sed 's/,/, /g')"; \
	  if [ $$verdict = FAIL ]; then grep -m 1 'BENCH FAIL' $$log || tail -n 5 $$log $$log.messages; fi; \
	done; \
	echo "bench-sim: all runs took $$(echo "$$(date +%s.%N) - $$start" | bc | cut -c1-5) s"; \
	exit $$failed
