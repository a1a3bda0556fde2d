# Layout flow

# Tool settings, unless the including makefile has read them
ifndef SYNTH_DIR
-include tools/tools.mk
endif

OUTLINE ?= base
LAYOUT_DIR = $(BUILD)/layout/$(OUTLINE)
LAYOUT_RESULTS = $(LAYOUT_DIR)/results/sky130hd/evb/$(OUTLINE)
LAYOUT_NETLIST ?= $(SYNTH_DIR)/evb.v
LAYOUT_SDC ?= $(SYNTH_DIR)/evb.sdc
LAYOUT_SRAM_LIB ?= $(SRAM_LIB)
LAYOUT_CORES = 4
LAYOUT_CHECK_EXE ?= openroad
LAYOUT_PICTURE_EXE ?= openroad

LAYOUT_SOURCES = flow/config.mk flow/plan.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl \
	flow/regions.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_stitch.tcl

# The stock flow, with the netlist and constraints handed in as its synthesis results
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(LAYOUT_DIR)) FLOW_VARIANT=$(OUTLINE) OUTLINE=$(OUTLINE) \
	NUM_CORES=$(LAYOUT_CORES) SRAM_LIB_COPY=$(abspath $(LAYOUT_SRAM_LIB)) \
	-o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.v -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.sdc

# Stage databases written as DEF for the checks and the picture, and as a
# netlist where equivalence is proven
define layout_def
	@echo "layout: writing $(2) $(3)"
	@LAYOUT_DB=$(1) LAYOUT_DEF=$(2) $(if $(3),LAYOUT_VERILOG=$(3)) $(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_CORES) flow/write_def.tcl \
	  > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

# Hand the netlist and constraints to the flow. The SDC is read through a
# one-line file, so that it finds what it sources beside itself.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	@mkdir -p $(@D)
	echo "source $(abspath $<)" > $@

LAYOUT_INPUTS = $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_SRAM_LIB) $(LAYOUT_SOURCES)

# Floorplan: outline, scan swap, pins, memories, regions, taps and grid
$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_INPUTS)
	@rm -f $(LAYOUT_RESULTS)/1_synth.* $(LAYOUT_RESULTS)/2_* $(LAYOUT_RESULTS)/3_*
	$(ORFS) floorplan
	$(call layout_def,$@,$(LAYOUT_RESULTS)/2_floorplan.def)

# Global placement, with the scan chains stitched after a first pass
$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(LAYOUT_RESULTS)/2_floorplan.odb
	@rm -f $(LAYOUT_RESULTS)/3_*
	$(ORFS) 3_3_place_gp
	$(call layout_def,$@,$(LAYOUT_RESULTS)/3_3_place_gp.def,$(LAYOUT_RESULTS)/3_3_place_gp.v)

# Repair and detailed placement
$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	$(ORFS) place
	$(call layout_def,$@,$(LAYOUT_RESULTS)/3_place.def,$(LAYOUT_RESULTS)/3_place.v)

# Settings of the flow, for the checks
$(LAYOUT_DIR)/settings.tcl: flow/config.mk
	@mkdir -p $(@D)
	@$(ORFS) $(addprefix print-,$(LAYOUT_SETTINGS)) \
	  | sed -n 's/^\([A-Z0-9_]*\): \(.*\)$$/set ::env(\1) {\2}/p' > $@.new
	@test $$(wc -l < $@.new) -eq $(words $(LAYOUT_SETTINGS))
	@mv $@.new $@

LAYOUT_SETTINGS = PLATFORM TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES ADDITIONAL_LIBS FASTROUTE_TCL MIN_CLK_ROUTING_LAYER \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER EVB_PIN_LAYER_NS EVB_PIN_LAYER_EW PLACE_DENSITY \
	EVB_OUTLINE EVB_NARROW_STRIP EVB_PAIR_GAP EVB_EAST_KEEPOUT EVB_CENTER_COLUMN_MIN \
	EVB_BAND_NORTH EVB_BAND_MIDDLE EVB_MACRO_HALO EVB_MACRO_TOP_PITCH EVB_MACRO_TOP_OFFSET \
	EVB_REGION_DENSITY EVB_SCAN_CHAINS EVB_SCAN_NO_END EVB_UTILIZATION_LOW EVB_UTILIZATION_HIGH \
	EVB_DENSITY_MAX EVB_SCAN_EN_FANOUT EVB_CONGESTION_ITERATIONS EVB_CONGESTION_OVERFLOW_MAX

# Checks on a placed layout
LAYOUT_CHECK = LAYOUT_SETTINGS=$(LAYOUT_DIR)/settings.tcl $(LAYOUT_CHECK_EXE) -exit -no_init -threads $(LAYOUT_CORES)

.PHONY: floorplan place place-detail checks check-floorplan pdn-sources picture check-faults

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb

# Through global placement, held to the constraints, memories and supplies
place: $(LAYOUT_RESULTS)/3_3_place_gp.odb $(LAYOUT_DIR)/settings.tcl
	LAYOUT_DEF=$(LAYOUT_RESULTS)/3_3_place_gp.def LAYOUT_STAGE=global LAYOUT_SDC_CHECK=$(LAYOUT_SDC) \
	  $(LAYOUT_CHECK) scripts/check_place.tcl

place-detail: $(LAYOUT_RESULTS)/3_place.odb

# Own checks on the latest placed DEF; all run, and any failure fails the target
LAYOUT_PLACED = $(if $(wildcard $(LAYOUT_RESULTS)/3_place.def),$(LAYOUT_RESULTS)/3_place.def,$(LAYOUT_RESULTS)/3_3_place_gp.def)
LAYOUT_PLACED_STAGE = $(if $(wildcard $(LAYOUT_RESULTS)/3_place.def),detail,global)
LAYOUT_CHECKS = utilization density congestion check_floorplan
checks: $(LAYOUT_DIR)/settings.tcl
	@test -f $(LAYOUT_PLACED) || { echo "checks: no placed DEF in $(LAYOUT_RESULTS)" >&2; exit 1; }
	@failed=""; for check in $(LAYOUT_CHECKS); do \
	  echo "checks: $$check on $(LAYOUT_PLACED)"; \
	  LAYOUT_DEF=$(LAYOUT_PLACED) LAYOUT_STAGE=$(LAYOUT_PLACED_STAGE) $(LAYOUT_CHECK) scripts/$$check.tcl \
	    > $(LAYOUT_DIR)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  grep -E '^(PASS|FAIL)|^[a-z_]+ +[-0-9.]+|^region|^[a-z_]+: ' $(LAYOUT_DIR)/$$check.log | grep -v '^\[' ; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAILED:$$failed (logs in $(LAYOUT_DIR))" >&2; exit 1; fi; \
	echo "checks: all PASS"

# Floorplan and scan targets alone, as CI holds the placed design to them
check-floorplan: $(LAYOUT_DIR)/settings.tcl
	@test -f $(LAYOUT_PLACED) || { echo "check-floorplan: no placed DEF in $(LAYOUT_RESULTS)" >&2; exit 1; }
	LAYOUT_DEF=$(LAYOUT_PLACED) LAYOUT_STAGE=$(LAYOUT_PLACED_STAGE) $(LAYOUT_CHECK) scripts/check_floorplan.tcl

# Feed points of the power grid, as TOML for the sign-off configuration
pdn-sources: $(LAYOUT_DIR)/settings.tcl
	@LAYOUT_DEF=$(LAYOUT_PLACED) $(LAYOUT_CHECK) scripts/pdn_sources.tcl > $(LAYOUT_DIR)/pdn_sources.log 2>&1 || \
	  { tail -n 5 $(LAYOUT_DIR)/pdn_sources.log; exit 1; }
	@sed -n '/^# Power grid feed points/,/^pdn_sources:/p' $(LAYOUT_DIR)/pdn_sources.log

# Picture of the placed layout
picture: $(LAYOUT_DIR)/settings.tcl
	@test -f $(LAYOUT_PLACED) || { echo "picture: no placed DEF in $(LAYOUT_RESULTS)" >&2; exit 1; }
	LAYOUT_DEF=$(LAYOUT_PLACED) LAYOUT_SETTINGS=$(LAYOUT_DIR)/settings.tcl LAYOUT_PICTURE=$(LAYOUT_DIR)/layout.png \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_PICTURE_EXE) -gui -no_init scripts/picture.tcl
	@test -s $(LAYOUT_DIR)/layout.png

# Each own check, fed a bad layout, setting or constraint, must fail
check-faults: $(LAYOUT_DIR)/settings.tcl
	@test -f $(LAYOUT_PLACED) || { echo "check-faults: no placed DEF in $(LAYOUT_RESULTS)" >&2; exit 1; }
	scripts/check_faults.sh $(LAYOUT_DIR) $(LAYOUT_PLACED) $(LAYOUT_SDC) $(LAYOUT_DIR)/settings.tcl $(LAYOUT_CHECK_EXE)
