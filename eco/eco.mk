# Narrow outline as an ECO on the routed base database

NARROW_DIR = $(BUILD)/eco/narrow
NARROW_BASE_DB = $(FINAL_RESULTS)/6_final.odb
NARROW_CORES = 4

# Taps stand at most this far from a row end along each well, as the flow's
# tapcell distance
NARROW_TAP_DISTANCE = 14

# Target density of the placer that spreads the strip's cells among the held
# ones. Packed into the channel east of the memories, they left 6,246 gcell
# edges of overflow in global routing.
NARROW_PLACE_DENSITY = 0.55

# Clock repair of the moved branches, a hook of the router
NARROW_CLOCK_TCL = tools/eco_narrow_clock.tcl

# Hole-area rules of met3 to met5 for the router and its checker, read in the
# route and finish stages (the technology LEF lacks them)
NARROW_RULES_TCL = tools/hole_rules.tcl
NARROW_RULES_LEF = flow/hole_rules.lef

NARROW_RUN = $(ORFS) NUM_CORES=$(NARROW_CORES) RESULTS_DIR=$(abspath $(NARROW_DIR)) LOG_DIR=$(abspath $(NARROW_DIR)/logs) \
	OBJECTS_DIR=$(abspath $(NARROW_DIR)/objects) REPORTS_DIR=$(abspath $(NARROW_DIR)/reports) \
	RUN_SCRIPT=$(abspath eco/narrow.tcl) NARROW_BASE_DB=$(abspath $(NARROW_BASE_DB)) \
	NARROW_CLOCK_TCL=$(abspath $(NARROW_CLOCK_TCL)) NARROW_RULES_TCL=$(abspath $(NARROW_RULES_TCL)) \
	EVB_HOLE_RULES_LEF=$(abspath $(NARROW_RULES_LEF)) NARROW_TAP_DISTANCE=$(NARROW_TAP_DISTANCE) \
	NARROW_PLACE_DENSITY=$(NARROW_PLACE_DENSITY)

# The base ECO's finish writes the database beside its GDS
$(FINAL_RESULTS)/6_final.odb: $(FINAL_RESULTS)/6_final.gds
	@test -s $@ || { echo "narrow: $@ is missing after the base flow" >&2; exit 1; }

# Hash each stage's part of the script with the hooks and settings it reads,
# so that a stage reruns only when their content changes. The part of a stage
# is its own procedure and everything outside the stage procedures.
NARROW_INPUTS_outline = flow/config.mk
NARROW_INPUTS_place = flow/config.mk flow/padding.tcl flow/route_layers.tcl $(LAYOUT_TOOL_SOURCES)
NARROW_INPUTS_repair = $(NARROW_INPUTS_place)
NARROW_INPUTS_route = flow/config.mk flow/pin_contacts.tcl $(LAYOUT_PIN_CONTACTS) $(LAYOUT_TOOL_SOURCES) $(NARROW_CLOCK_TCL) \
	$(NARROW_RULES_TCL) $(NARROW_RULES_LEF)
NARROW_INPUTS_finish = flow/config.mk $(NARROW_RULES_TCL) $(NARROW_RULES_LEF)
NARROW_SETTINGS_outline = NARROW_TAP_DISTANCE=$(NARROW_TAP_DISTANCE)
NARROW_SETTINGS_place = NARROW_PLACE_DENSITY=$(NARROW_PLACE_DENSITY)

$(NARROW_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ awk -v stage=narrow_stage_$* '/^proc narrow_stage_/ { part = ($$2 == stage) ? 1 : 2 } part != 2 { print } /^}/ { part = 0 }' eco/narrow.tcl; \
	  echo "$(NARROW_SETTINGS_$*)"; cat $(NARROW_INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "narrow: $* stage inputs changed"; fi

# Run stage $(1) of the script, logging to logs/$(2).log
define narrow_stage
	@mkdir -p $(NARROW_DIR)/logs
	@echo "narrow: $(1) stage, log in $(NARROW_DIR)/logs/$(2).log"
	@$(NARROW_RUN) NARROW_STAGE=$(1) RUN_LOG_NAME_STEM=$(2) run > /dev/null 2>&1 || \
	  { tail -n 30 $(NARROW_DIR)/logs/$(2).log; echo "narrow: $(1) stage failed" >&2; exit 1; }
	@grep -E '^narrow: ' $(NARROW_DIR)/logs/$(2).log | grep -vE '^narrow: (read|wrote) ' || true
endef

# Cut the strip: outline, rows, taps, east pins and grid
$(NARROW_DIR)/1_outline.odb: $(NARROW_BASE_DB) $(NARROW_DIR)/outline.sha256
	@rm -f $(NARROW_DIR)/[1-6]_*
	$(call narrow_stage,outline,1_outline)

# Move the cells out of the strip, legalize and route them globally
$(NARROW_DIR)/2_place.odb: $(NARROW_DIR)/1_outline.odb $(NARROW_DIR)/place.sha256
	@rm -f $(NARROW_DIR)/[2-6]_*
	$(call narrow_stage,place,2_place)

# Setup repair of the moved logic on its global routes
$(NARROW_DIR)/3_repair.odb: $(NARROW_DIR)/2_place.odb $(NARROW_DIR)/repair.sha256
	@rm -f $(NARROW_DIR)/[3-6]_*
	$(call narrow_stage,repair,3_repair)

# Detailed routing, clock repair of the moved branches, the routed repair and antennas
$(NARROW_DIR)/4_route.odb: $(NARROW_DIR)/3_repair.odb $(NARROW_DIR)/route.sha256 $(LAYOUT_PIN_CONTACTS)
	@rm -f $(NARROW_DIR)/[4-6]_*
	$(call narrow_stage,route,4_route)

# Fillers, metal fill, final database, DEF and netlist
$(NARROW_DIR)/6_final.odb $(NARROW_DIR)/6_final.def $(NARROW_DIR)/6_final.v &: $(NARROW_DIR)/4_route.odb $(NARROW_DIR)/finish.sha256
	@rm -f $(NARROW_DIR)/6_*
	$(call narrow_stage,finish,5_finish)

# GDS as the base flow makes it: the flow's merge, then pins and fill
$(NARROW_DIR)/6_final.gds: $(NARROW_DIR)/6_final.def
	@echo "narrow: merging $@, log in $(NARROW_DIR)/logs/6_1_merge.log"
	@$(NARROW_RUN) do-gds > $(NARROW_DIR)/logs/6_gds.log 2>&1 || { tail -n 20 $(NARROW_DIR)/logs/6_gds.log; exit 1; }
	@test -s $@

$(NARROW_DIR)/evb.gds: $(NARROW_DIR)/6_final.gds $(NARROW_DIR)/6_final.def scripts/gds_finish.py
	python3 scripts/gds_finish.py $< $(NARROW_DIR)/6_final.def $@.new evb
	@mv $@.new $@

# Short report of the ECO from its stage logs
NARROW_LOGS = 1_outline 2_place 3_repair 4_route 5_finish

$(NARROW_DIR)/report.txt: $(NARROW_DIR)/6_final.odb
	@{ echo "Narrow outline ECO on $(NARROW_BASE_DB)"; \
	  for log in $(NARROW_LOGS); do \
	    echo "$$log"; \
	    grep -E '^narrow: ' $(NARROW_DIR)/logs/$$log.log | grep -vE '^narrow: (read|wrote) ' | sed 's/^narrow: /  /'; \
	  done; \
	  count=$$(sed -n 's/.*check_drc: \([0-9]*\) violations.*/\1/p' $(NARROW_DIR)/logs/5_finish.log); \
	  echo "router violations on the finished layout: $${count:-none reported}"; \
	} > $@.new
	@mv $@.new $@

.PHONY: narrow
narrow: $(NARROW_DIR)/evb.gds $(NARROW_DIR)/6_final.v $(NARROW_DIR)/report.txt
	@cat $(NARROW_DIR)/report.txt

# Checks read the flow's settings from the narrow folder, so that nothing is
# written beside the base layout
NARROW_SETTINGS = $(NARROW_DIR)/settings.tcl
NARROW_CHECK = LAYOUT_SETTINGS=$(NARROW_SETTINGS) LAYOUT_DEF=$(NARROW_DIR)/6_final.def \
	$(LAYOUT_CHECK_EXE) -exit -no_init -threads $(NARROW_CORES)

.PHONY: narrow-settings
narrow-settings:
	@$(MAKE) --no-print-directory LAYOUT_DIR=$(NARROW_DIR) $(NARROW_SETTINGS)

# Feed points of the narrow grid for its sign-off configuration
.PHONY: narrow-pdn-sources
narrow-pdn-sources: $(NARROW_DIR)/6_final.def narrow-settings
	@PDN_SOURCES_OUT=$(NARROW_DIR)/power.toml $(NARROW_CHECK) scripts/pdn_sources.tcl > $(NARROW_DIR)/pdn_sources.log 2>&1 || \
	  { tail -n 5 $(NARROW_DIR)/pdn_sources.log; exit 1; }
	@grep -E '^(PASS|FAIL|pdn_sources)' $(NARROW_DIR)/pdn_sources.log
	@{ echo "# Power grid feed points of the narrow outline: met5 strap ends on the west and east edges of the ECO's 6_final.def"; \
	  echo "# Written by scripts/pdn_sources.tcl through make narrow-pdn-sources (eco/eco.mk)"; \
	  sed -n '/^\[power\]/,$$p' $(NARROW_DIR)/power.toml; } > signoff/power_narrow.toml
	@echo "narrow: wrote signoff/power_narrow.toml"

# Own checks on the narrow layout: scan shift and reset on its netlist, the
# clock tree on sign-off's parasitics of a narrow run, and utilization in the
# narrow outline's band. The band is provisional until the specification sets it.
NARROW_SIGNOFF_DIR = $(BUILD)/signoff/narrow_eco
NARROW_UTILIZATION_BAND = 45 49

.PHONY: narrow-checks narrow-utilization
narrow-utilization: narrow-settings
	@test -f $(NARROW_DIR)/6_final.def || { echo "narrow-utilization: no routed DEF in $(NARROW_DIR)" >&2; exit 1; }
	@UTILIZATION_BAND="$(NARROW_UTILIZATION_BAND)" $(NARROW_CHECK) scripts/utilization.tcl > $(NARROW_DIR)/utilization.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|_pct|_um2|cell_count' $(NARROW_DIR)/utilization.log || tail -n 5 $(NARROW_DIR)/utilization.log; \
	  exit $$status

narrow-checks:
	@failed=""; \
	for target in scan-sim reset-sim; do \
	  $(MAKE) --no-print-directory $$target GATE_NETLIST=$(NARROW_DIR)/6_final.v GATE_SIM_DIR=$(NARROW_DIR)/gate_sim \
	    || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory clock-tree LAYOUT_DIR=$(NARROW_DIR) CLOCK_RESULTS=$(NARROW_DIR) CLOCK_SIGNOFF_DIR=$(NARROW_SIGNOFF_DIR) \
	  || failed="$$failed clock-tree"; \
	$(MAKE) --no-print-directory narrow-utilization || failed="$$failed utilization"; \
	if [ -n "$$failed" ]; then echo "narrow checks: FAILED:$$failed" >&2; exit 1; fi; \
	echo "narrow checks: all PASS"
