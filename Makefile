# merseburg-evb

BUILD ?= build
SIGNOFF_CONFIG = signoff/evb.toml
SIGNOFF_DIR = $(BUILD)/signoff/full

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include model/model.mk
include tools/gate_sim.mk
include tools/handoff.mk
include eco/eco.mk

.PHONY: help lock ci-signoff early ci signoff

help:
	@echo "make bench        testbench runs in Verilator"
	@echo "make model        protocol models (outside CI, needs rumur)"
	@echo "make synth        synthesis and cell counts"
	@echo "make place        floorplan and global placement, with its checks"
	@echo "make checks       own floorplan, utilization, density and congestion checks"
	@echo "make equivalence  equivalence of the synthesized netlist with the RTL"
	@echo "make early        sign-off's early checks on the placed layout"
	@echo "make signoff      both outlines to GDS, full sign-off and own checks on each"
	@echo "make handoff      views of the routed layout for chip integration, read back"
	@echo "make ci           everything that CI runs"

# Locked limits against the project's copies
lock:
	signoff lock

# Sign-off's function checks on the sources
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci

# Sign-off's early checks on the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_RESULTS)/3_3_place_gp.def --out $(BUILD)/signoff/early

# Equivalence of the placed netlist, scan and repair buffers included, with the RTL
.PHONY: equivalence-placed
equivalence-placed: place
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(LAYOUT_RESULTS)/3_3_place_gp.v

# Full sign-off of both outlines: rebuild the base to its routed ECO and the
# narrow outline's ECO on it, every check of sign-off in both modes at every
# corner for each, then the project's own checks on the same layouts
.PHONY: own-checks signoff-base signoff-narrow
signoff:
	@$(MAKE) --no-print-directory signoff-base; base=$$?; \
	  $(MAKE) --no-print-directory signoff-narrow; narrow=$$?; \
	  test $$base -eq 0 && test $$narrow -eq 0

signoff-base: eco
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) > $(SIGNOFF_DIR).log 2>&1; \
	  status=$$?; tail -n 40 $(SIGNOFF_DIR).log; \
	  $(MAKE) --no-print-directory own-checks; own=$$?; \
	  test $$status -eq 0 && test $$own -eq 0

signoff-narrow: narrow
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/evb_narrow.toml --out $(NARROW_SIGNOFF_DIR) > $(NARROW_SIGNOFF_DIR).log 2>&1; \
	  status=$$?; tail -n 40 $(NARROW_SIGNOFF_DIR).log; \
	  $(MAKE) --no-print-directory narrow-checks; own=$$?; \
	  test $$status -eq 0 && test $$own -eq 0

own-checks:
	@failed=""; for target in scan-sim reset-sim clock-tree utilization-routed; do \
	  $(MAKE) --no-print-directory $$target GATE_NETLIST=$(FINAL_RESULTS)/6_final.v || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAILED:$$failed" >&2; exit 1; fi; \
	echo "own checks: all PASS"

# What CI runs on every landing
ci: tools-check ci-signoff bench place check-floorplan equivalence-placed early
