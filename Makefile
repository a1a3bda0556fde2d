# merseburg-evb

BUILD ?= build
OUTLINE ?= base
SIGNOFF_CONFIG = signoff/evb.toml

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include model/model.mk
include tools/gate_sim.mk

.PHONY: help lock ci-signoff early ci signoff

help:
	@echo "make bench        testbench runs in Verilator"
	@echo "make model        protocol models (outside CI, needs rumur)"
	@echo "make synth        synthesis and cell counts"
	@echo "make place        floorplan and global placement, with its checks"
	@echo "make checks       own floorplan, utilization, density and congestion checks"
	@echo "make equivalence  equivalence of the synthesized netlist with the RTL"
	@echo "make early        sign-off's early checks on the placed layout"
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

# What CI runs on every landing
ci: tools-check ci-signoff place check-floorplan equivalence-placed early
