# Testbench of the event builder

BUILD ?= build
BENCH_DIR = $(BUILD)/tb
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 12.5

BENCH_RUNS = workload latency random core_reset apb_reset enable lost_eob \
	one_page capacity backlog equal_address truncation apb_reset_first silent_group small_frames
BENCH_SOURCES = tb/evb_tb_pkg.sv tb/evb_tb.sv
BENCH_DATA = tests/cases/lost_eob.hex tests/cases/model_frames.hex

# Cell and page memory models of the PDK, read in place
BENCH_PDK_REF = $(PDK_ROOT)/sky130A/libs.ref
BENCH_MODEL_DEFINES = -DFUNCTIONAL -DUNIT_DELAY=
BENCH_MODELS = $(BENCH_PDK_REF)/sky130_fd_sc_hd/verilog/primitives.v \
	$(BENCH_PDK_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(BENCH_PDK_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

BENCH_RTL_LIST = rtl/files.f
BENCH_RTL = $(shell sed -e 's/\#.*//' -e 's|//.*||' $(BENCH_RTL_LIST) 2>/dev/null)
BENCH_BINARY = $(BENCH_DIR)/verilator/Vevb_tb

# Verdict of one run log: the last line that is not the simulator's own report
define bench_verdict
	{ grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1); }
endef

# Register block alone, with its crossings forced to resolve late
BENCH_CDC_SOURCES = tb/evb_apb_cdc_tb.sv
BENCH_CDC_DIR = $(BENCH_DIR)/cdc
BENCH_CDC_BINARY = $(BENCH_CDC_DIR)/Vevb_apb_cdc_tb

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_RTL_LIST) $(BENCH_RTL)
	@test -n "$(PDK_ROOT)" || { echo "bench: PDK_ROOT is not set" >&2; exit 1; }
	@test -n "$(BENCH_RTL)" || { echo "bench: $(BENCH_RTL_LIST) lists no sources" >&2; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building the testbench, log in $(BENCH_DIR)/build.log"
	@verilator --binary --timing -j $(BENCH_THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module evb_tb $(BENCH_MODEL_DEFINES) $(BENCH_MODELS) \
	  $(BENCH_RTL) $(BENCH_SOURCES) -Mdir $(BENCH_DIR)/verilator > $(BENCH_DIR)/build.log 2>&1 || \
	  { grep -E '%Error' $(BENCH_DIR)/build.log | head -n 20; echo "bench: build failed" >&2; exit 1; }

$(BENCH_CDC_BINARY): $(BENCH_CDC_SOURCES) $(BENCH_RTL_LIST) $(BENCH_RTL)
	@test -n "$(BENCH_RTL)" || { echo "bench: $(BENCH_RTL_LIST) lists no sources" >&2; exit 1; }
	@mkdir -p $(BENCH_CDC_DIR)
	@echo "bench: building the register crossing testbench, log in $(BENCH_CDC_DIR)/build.log"
	@verilator --binary --timing -j $(BENCH_THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module evb_apb_cdc_tb $(BENCH_MODEL_DEFINES) $(BENCH_MODELS) \
	  $(BENCH_RTL) $(BENCH_CDC_SOURCES) -Mdir $(BENCH_CDC_DIR) > $(BENCH_CDC_DIR)/build.log 2>&1 || \
	  { grep -E '%Error' $(BENCH_CDC_DIR)/build.log | head -n 20; echo "bench: build failed" >&2; exit 1; }

# All runs, one after the other, with their verdicts and figures
.PHONY: bench
bench: $(BENCH_BINARY) $(BENCH_CDC_BINARY) $(BENCH_DATA)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS) apb_cdc; do \
	  log=$(BENCH_DIR)/$$run.log; \
	  t0=$$(date +%s.%N); \
	  if [ $$run = apb_cdc ]; then \
	    $(BENCH_CDC_BINARY) > $$log 2>&1; \
	  else \
	    $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  fi; \
	  t1=$$(date +%s.%N); \
	  if $(call bench_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf 'bench: %-15s %s %5.1f s  %s\n' $$run $$verdict $$(echo "$$t1 - $$t0" | bc) \
	    "$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | paste -sd ',' | sed 's/,/, /g')"; \
	  if [ $$verdict = FAIL ]; then grep -m 1 'BENCH FAIL' $$log || tail -n 5 $$log; fi; \
	done; \
	echo "bench: all runs took $$(echo "$$(date +%s.%N) - $$start" | bc | cut -c1-5) s"; \
	exit $$failed

# Checks of the testbench itself: model frames decode, and bad input fails
BENCH_SELFTEST = "test=decoder:PASS:" "test=decoder,inject=crc:FAIL:CRC" \
	"test=latency,inject=crc:FAIL:CRC" "test=latency,inject=hit:FAIL:not sent" \
	"test=workload,inject=gap:FAIL:gap word" "test=latency,inject=bx:FAIL:has bx" \
	"test=one_page,inject=kept:FAIL:expected" "test=decoder,inject=type:FAIL:type" \
	"test=latency,inject=type:FAIL:blind receiver"

.PHONY: bench-selftest
bench-selftest: $(BENCH_BINARY) $(BENCH_DATA)
	@python3 model/evb_model.py selftest
	@failed=0; \
	for entry in $(BENCH_SELFTEST); do \
	  args=$${entry%%:*}; rest=$${entry#*:}; want=$${rest%%:*}; text=$${rest#*:}; \
	  log=$(BENCH_DIR)/selftest_$$(echo $$args | tr ',=' '__').log; \
	  $(BENCH_BINARY) $$(echo "+$$args" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then got=PASS; else got=FAIL; fi; \
	  if [ $$got = $$want ] && { [ -z "$$text" ] || grep -q "BENCH FAIL.*$$text" $$log; }; then \
	    echo "bench-selftest: $$args gives $$got as it must"; \
	  else \
	    echo "bench-selftest: $$args gives $$got, expected $$want $$text"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Cases written by the reference model
.PHONY: bench-cases
bench-cases:
	python3 model/evb_model.py cases tests/cases

# Runs in the simulator; its command line stands with the other tool files
include tools/bench_sim.mk
