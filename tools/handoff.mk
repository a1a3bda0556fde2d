# Hand-off views for chip integration

HANDOFF_OUTLINE ?= base
HANDOFF_RESULTS ?= $(FINAL_RESULTS)
HANDOFF_DIR = $(BUILD)/handoff/$(HANDOFF_OUTLINE)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_TIMEOUT_S ?= 1800
HANDOFF_ROUTER = timeout $(HANDOFF_TIMEOUT_S) $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS)

# Layout results that the views are written from
HANDOFF_DB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DEF = $(HANDOFF_RESULTS)/6_final.def
HANDOFF_GDS_SOURCE = $(HANDOFF_RESULTS)/evb.gds
HANDOFF_LAYOUT = $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_GDS_SOURCE)

# Corners with their extraction rules. The page memories have a typical view
# only, which every corner reads.
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RC_ss_100C_1v60 = max
HANDOFF_RC_tt_025C_1v80 = nom
HANDOFF_RC_ff_n40C_1v95 = min
HANDOFF_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(HANDOFF_RC_$(1)).calibre
HANDOFF_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
HANDOFF_MODES = func shift

# Edge band of the abstract, in um, in which shapes are kept as drawn
HANDOFF_LEF_EDGE ?= 10

HANDOFF_VIEWS = $(HANDOFF_DIR)/evb.gds $(HANDOFF_DIR)/evb.lef $(HANDOFF_DIR)/evb.v $(HANDOFF_DIR)/evb.pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/evb_$(corner).lib $(HANDOFF_DIR)/evb_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/evb_$(mode).sdc) \
	$(HANDOFF_DIR)/evb_pins.csv $(HANDOFF_DIR)/evb_pins.rst

# Record the layout results by content, so that the views are written again
# when the layout changes. The results are not listed as prerequisites,
# because the layout flow's rules would then rebuild them.
$(HANDOFF_WORK)/layout.txt: FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_LAYOUT); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty" >&2; exit 1; }; \
	done
	@sha256sum $(HANDOFF_LAYOUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: layout of $(HANDOFF_RESULTS) changed"; fi

# Sign-off GDS
$(HANDOFF_DIR)/evb.gds: $(HANDOFF_WORK)/layout.txt
	@echo "handoff: GDS from $(HANDOFF_GDS_SOURCE)"
	@cp $(HANDOFF_GDS_SOURCE) $@.new
	@mv $@.new $@

# Abstract and both netlists
$(HANDOFF_DIR)/evb.lef $(HANDOFF_DIR)/evb.v $(HANDOFF_DIR)/evb.pg.v &: $(HANDOFF_WORK)/layout.txt tools/handoff_abstract.tcl
	@echo "handoff: abstract and netlists, log in $(HANDOFF_WORK)/abstract.log"
	@rm -f $(HANDOFF_DIR)/evb.lef $(HANDOFF_DIR)/evb.v $(HANDOFF_DIR)/evb.pg.v
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$(HANDOFF_DIR)/evb.lef HANDOFF_LEF_EDGE=$(HANDOFF_LEF_EDGE) \
	  HANDOFF_VERILOG=$(HANDOFF_DIR)/evb.v HANDOFF_VERILOG_PG=$(HANDOFF_DIR)/evb.pg.v \
	  $(HANDOFF_ROUTER) tools/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/abstract.log; rm -f $(HANDOFF_DIR)/evb.lef $(HANDOFF_DIR)/evb.v $(HANDOFF_DIR)/evb.pg.v; exit 1; }

# Functional constraints for the models: what they source inlined, and no
# set_driving_cell, which names the slow library and would count in every arc
$(HANDOFF_WORK)/evb_func_model.sdc: constraints/evb_func.sdc constraints/evb_ports.sdc
	@mkdir -p $(@D)
	@awk -v folder=$(<D) '/^source \$$constraints\// { file = $$2; sub(/^\$$constraints/, folder, file); \
	    while ((getline line < file) > 0) if (line !~ /^[[:space:]]*set_driving_cell/) print line; \
	    close(file); next } \
	  !/^[[:space:]]*set_driving_cell/ { print }' $< > $@.new
	@if grep -Eq 'set_driving_cell|^source \$$constraints' $@.new; then \
	  echo "handoff: $@ still drives or sources" >&2; exit 1; fi
	@mv $@.new $@

# Timing model and parasitics of each corner, one session each: with several
# corners loaded, the fast model gets slow delays and hides hold misses
$(HANDOFF_DIR)/evb_%.lib $(HANDOFF_DIR)/evb_%.spef: $(HANDOFF_WORK)/layout.txt $(HANDOFF_WORK)/evb_func_model.sdc \
		$(SRAM_LIB) tools/handoff_model.tcl
	@echo "handoff: $* model and parasitics ($(HANDOFF_RC_$*) RC), log in $(HANDOFF_WORK)/model_$*.log"
	@test -n "$(HANDOFF_RC_$*)" || { echo "handoff: no extraction rules for corner $*" >&2; exit 1; }
	@rm -f $(HANDOFF_DIR)/evb_$*.lib $(HANDOFF_DIR)/evb_$*.spef
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_CORNER=$* HANDOFF_RULES=$(call HANDOFF_RULES,$*) \
	  HANDOFF_LIBS="$(call HANDOFF_CELL_LIB,$*) $(SRAM_LIB)" HANDOFF_SDC=$(HANDOFF_WORK)/evb_func_model.sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/evb_$*.spef HANDOFF_LIBERTY=$(HANDOFF_DIR)/evb_$*.lib \
	  $(HANDOFF_ROUTER) tools/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/model_$*.log; rm -f $(HANDOFF_DIR)/evb_$*.lib $(HANDOFF_DIR)/evb_$*.spef; exit 1; }
	@grep -E '^(worst slack|tns)' $(HANDOFF_WORK)/model_$*.log | sed 's/^/handoff: $* /'

# Constraints of each mode, written from a session that read the project's
# file on the routed layout with the slow corner's parasitics
HANDOFF_SDC_CORNER = $(firstword $(HANDOFF_CORNERS))
$(HANDOFF_DIR)/evb_%.sdc: constraints/evb_%.sdc constraints/evb_ports.sdc $(HANDOFF_DIR)/evb_$(HANDOFF_SDC_CORNER).spef \
		tools/handoff_sdc.tcl
	@echo "handoff: $* constraints, log in $(HANDOFF_WORK)/sdc_$*.log"
	@rm -f $@
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LIBS="$(call HANDOFF_CELL_LIB,$(HANDOFF_SDC_CORNER)) $(SRAM_LIB)" \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/evb_$(HANDOFF_SDC_CORNER).spef HANDOFF_SDC=$< HANDOFF_SDC_OUT=$@.new \
	  $(HANDOFF_ROUTER) tools/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@.new; exit 1; }
	@{ echo "# Constraints of evb in $* mode, $(HANDOFF_OUTLINE) outline, written by tools/handoff.mk from $<"; \
	  cat $@.new; } > $@
	@rm $@.new

# Pin order along each edge
$(HANDOFF_DIR)/evb_pins.csv $(HANDOFF_DIR)/evb_pins.rst &: $(HANDOFF_WORK)/layout.txt scripts/pin_order.py
	@python3 scripts/pin_order.py --outline $(HANDOFF_OUTLINE) $(HANDOFF_DEF) \
	  $(HANDOFF_DIR)/evb_pins.csv $(HANDOFF_DIR)/evb_pins.rst

HANDOFF_CHECK = python3 scripts/handoff_check.py
HANDOFF_CHECK_ARGS = --def $(HANDOFF_DEF) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# One view at a time, so that at most HANDOFF_THREADS threads run
.NOTPARALLEL: handoff
.PHONY: handoff handoff-compare handoff-faults

# Every view, then each read back once
handoff: $(HANDOFF_VIEWS)
	@$(HANDOFF_CHECK) views $(HANDOFF_DIR) $(HANDOFF_CHECK_ARGS) --log $(HANDOFF_WORK)/check.log

# Pin order of this outline against another one's
HANDOFF_REFERENCE ?= base
handoff-compare:
	@$(HANDOFF_CHECK) compare $(BUILD)/handoff/$(HANDOFF_REFERENCE)/evb_pins.csv $(HANDOFF_DIR)/evb_pins.csv

# Each read-back check, fed a bad view, must fail
handoff-faults:
	@$(HANDOFF_CHECK) faults $(HANDOFF_DIR) $(HANDOFF_CHECK_ARGS)
