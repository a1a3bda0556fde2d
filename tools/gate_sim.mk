# Gate-level simulation of the layout netlist

BUILD ?= build
GATE_SIM_DIR = $(BUILD)/gate_sim
GATE_SIMULATOR ?= poppy
GATE_THREADS ?= 4
GATE_TIMEOUT_S ?= 1800
GATE_NETLIST ?= $(if $(wildcard $(LAYOUT_RESULTS)/6_final.v),$(LAYOUT_RESULTS)/6_final.v,$(LAYOUT_RESULTS)/3_place.v)

GATE_SCAN_CHAINS ?= 8
GATE_SCAN_MARGIN ?= 64
GATE_SCAN_SEED ?= 1
GATE_FAULT_CHAIN ?= 3
GATE_FAULT_PORT ?= frame_valid

# Cell and page memory models of the PDK, read in place
GATE_PDK_REF = $(PDK_ROOT)/sky130A/libs.ref
GATE_MODEL_DEFINES = -DFUNCTIONAL -DUNIT_DELAY=
GATE_MODELS = $(GATE_PDK_REF)/sky130_fd_sc_hd/verilog/primitives.v \
	$(GATE_PDK_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(GATE_PDK_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

GATE_SIM_RUN = timeout $(GATE_TIMEOUT_S) $(GATE_SIMULATOR) sim --timescale 1ns/1ps \
	--threads $(GATE_THREADS) --build-threads $(GATE_THREADS)

# Trace the chains of netlist $(1), then shift a pattern through them, in folder $(2)
# with messages named $(3). Only a pass exits 0.
define gate_scan_flow
	netlist=$(1); dir=$(2); name=$(3); \
	test -n "$(PDK_ROOT)" || { echo "$$name: PDK_ROOT is not set"; exit 1; }; \
	test -f "$$netlist" || { echo "$$name: netlist $$netlist is missing"; exit 1; }; \
	rm -rf $$dir; mkdir -p $$dir; \
	echo "$$name: tracing the scan chains of $$netlist"; \
	start=$$(date +%s.%N); \
	python3 scripts/scan_chains.py $$netlist --chains $(GATE_SCAN_CHAINS) --table $$dir/chains.hex \
	  --order $$dir/chains.txt > $$dir/chains.log 2>&1; \
	status=$$?; \
	grep -E '^(chain |    |scan chains: [0-9])' $$dir/chains.log | sed -e 's/^scan chains: //' -e "s/^/$$name: /"; \
	if [ $$status -ne 0 ] || ! grep -qx 'scan chains: PASS' $$dir/chains.log; then \
	  echo "$$name: FAIL, the chains are broken"; exit 1; fi; \
	printf '%s\n' $(GATE_MODEL_DEFINES) $(GATE_MODELS) $$netlist tb/gate/evb_scan_tb.sv > $$dir/sim_files.f; \
	echo "$$name: shifting in the simulator, log in $$dir/scan.log"; \
	$(GATE_SIM_RUN) -f $$dir/sim_files.f --top evb_scan_tb +chains=$$dir/chains.hex \
	  +seed=$(GATE_SCAN_SEED) +margin=$(GATE_SCAN_MARGIN) > $$dir/scan.log 2> $$dir/scan.messages; \
	status=$$?; \
	grep -E '^(scan: chain |SCAN )' $$dir/scan.log | sed -e 's/^scan: //' -e "s/^/$$name: /"; \
	printf '%s: took %.1f s\n' $$name $$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $$dir/scan.log || grep -q '^SCAN FAIL' $$dir/scan.log; then \
	  [ $$status -eq 124 ] && echo "$$name: timed out after $(GATE_TIMEOUT_S) s"; \
	  { grep -E 'error|FATAL' $$dir/scan.messages $$dir/scan.log || tail -n 5 $$dir/scan.messages; } | head -n 5; \
	  echo "$$name: FAIL (simulator exit $$status)"; exit 1; fi; \
	echo "$$name: PASS"
endef

# Take netlist $(1) from X through both resets, in folder $(2) with messages named $(3)
define gate_reset_flow
	netlist=$(1); dir=$(2); name=$(3); \
	test -n "$(PDK_ROOT)" || { echo "$$name: PDK_ROOT is not set"; exit 1; }; \
	test -f "$$netlist" || { echo "$$name: netlist $$netlist is missing"; exit 1; }; \
	rm -rf $$dir; mkdir -p $$dir; \
	start=$$(date +%s.%N); \
	printf '%s\n' $(GATE_MODEL_DEFINES) $(GATE_MODELS) $$netlist tb/gate/evb_reset_tb.sv > $$dir/sim_files.f; \
	echo "$$name: resetting $$netlist from X in the simulator, log in $$dir/reset.log"; \
	$(GATE_SIM_RUN) -f $$dir/sim_files.f --top evb_reset_tb > $$dir/reset.log 2> $$dir/reset.messages; \
	status=$$?; \
	grep -E '^(reset: |RESET )' $$dir/reset.log | sed -e 's/^reset: //' -e "s/^/$$name: /"; \
	printf '%s: took %.1f s\n' $$name $$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -ne 0 ] || ! grep -q '^RESET PASS' $$dir/reset.log || grep -q '^RESET FAIL' $$dir/reset.log; then \
	  [ $$status -eq 124 ] && echo "$$name: timed out after $(GATE_TIMEOUT_S) s"; \
	  { grep -E 'error|FATAL' $$dir/reset.messages $$dir/reset.log || tail -n 5 $$dir/reset.messages; } | head -n 5; \
	  echo "$$name: FAIL (simulator exit $$status)"; exit 1; fi; \
	echo "$$name: PASS"
endef

.PHONY: scan-sim scan-sim-fault reset-sim reset-sim-fault

scan-sim:
	@$(call gate_scan_flow,$(GATE_NETLIST),$(GATE_SIM_DIR)/scan,scan-sim)

reset-sim:
	@$(call gate_reset_flow,$(GATE_NETLIST),$(GATE_SIM_DIR)/reset,reset-sim)

# Broken copies of the netlist, which the flows must fail for the expected reason
GATE_FAULT_DIR = $(GATE_SIM_DIR)/faults

scan-sim-fault:
	@test -f "$(GATE_NETLIST)" || { echo "scan-sim-fault: netlist $(GATE_NETLIST) is missing"; exit 1; }
	@rm -rf $(GATE_FAULT_DIR)/scan_loop $(GATE_FAULT_DIR)/scan_hold
	@mkdir -p $(GATE_FAULT_DIR)
	@caught=0; \
	echo "scan-sim-fault: scan_loop, two scan inputs swapped in the middle of chain $(GATE_FAULT_CHAIN)"; \
	python3 scripts/netlist_fault.py scan-loop $(GATE_NETLIST) $(GATE_FAULT_DIR)/scan_loop.v \
	  --chain $(GATE_FAULT_CHAIN) > $(GATE_FAULT_DIR)/scan_loop.log 2>&1 || { cat $(GATE_FAULT_DIR)/scan_loop.log; exit 1; }; \
	sed 's/^/scan-sim-fault: /' $(GATE_FAULT_DIR)/scan_loop.log; \
	if ( $(call gate_scan_flow,$(GATE_FAULT_DIR)/scan_loop.v,$(GATE_FAULT_DIR)/scan_loop,scan-sim-fault) ); then \
	  echo "scan-sim-fault: FAIL, the flow passed a netlist with a looped chain"; \
	elif grep -q 'loop of 1 flops' $(GATE_FAULT_DIR)/scan_loop/chains.log; then \
	  echo "scan-sim-fault: scan_loop fails as it must"; caught=$$((caught + 1)); \
	else \
	  echo "scan-sim-fault: FAIL, scan_loop failed without finding the loop"; \
	fi; \
	echo "scan-sim-fault: scan_hold, scan enable of one flop of chain $(GATE_FAULT_CHAIN) tied off"; \
	python3 scripts/netlist_fault.py scan-hold $(GATE_NETLIST) $(GATE_FAULT_DIR)/scan_hold.v \
	  --chain $(GATE_FAULT_CHAIN) > $(GATE_FAULT_DIR)/scan_hold.log 2>&1 || { cat $(GATE_FAULT_DIR)/scan_hold.log; exit 1; }; \
	sed 's/^/scan-sim-fault: /' $(GATE_FAULT_DIR)/scan_hold.log; \
	if ( $(call gate_scan_flow,$(GATE_FAULT_DIR)/scan_hold.v,$(GATE_FAULT_DIR)/scan_hold,scan-sim-fault) ); then \
	  echo "scan-sim-fault: FAIL, the flow passed a netlist with a flop that does not shift"; \
	elif grep -qx 'scan chains: PASS' $(GATE_FAULT_DIR)/scan_hold/chains.log && \
	  grep -q '^scan: chain $(GATE_FAULT_CHAIN) .* FAIL' $(GATE_FAULT_DIR)/scan_hold/scan.log && \
	  [ $$(grep -c '^scan: chain .* FAIL' $(GATE_FAULT_DIR)/scan_hold/scan.log) -eq 1 ]; then \
	  echo "scan-sim-fault: scan_hold fails in the simulation on chain $(GATE_FAULT_CHAIN) alone, as it must"; \
	  caught=$$((caught + 1)); \
	else \
	  echo "scan-sim-fault: FAIL, scan_hold failed, but not on chain $(GATE_FAULT_CHAIN) alone in the simulation"; \
	fi; \
	echo "scan-sim-fault: $$caught of 2 broken netlists caught"; \
	[ $$caught -eq 2 ]

reset-sim-fault:
	@test -f "$(GATE_NETLIST)" || { echo "reset-sim-fault: netlist $(GATE_NETLIST) is missing"; exit 1; }
	@rm -rf $(GATE_FAULT_DIR)/reset_open
	@mkdir -p $(GATE_FAULT_DIR)
	@echo "reset-sim-fault: reset_open, the reset of the flop behind $(GATE_FAULT_PORT) tied inactive"
	@python3 scripts/netlist_fault.py reset-open $(GATE_NETLIST) $(GATE_FAULT_DIR)/reset_open.v \
	  --port $(GATE_FAULT_PORT) > $(GATE_FAULT_DIR)/reset_open.log 2>&1 || { cat $(GATE_FAULT_DIR)/reset_open.log; exit 1; }
	@sed 's/^/reset-sim-fault: /' $(GATE_FAULT_DIR)/reset_open.log
	@if ( $(call gate_reset_flow,$(GATE_FAULT_DIR)/reset_open.v,$(GATE_FAULT_DIR)/reset_open,reset-sim-fault) ); then \
	  echo "reset-sim-fault: FAIL, the flow passed a netlist whose $(GATE_FAULT_PORT) flop has no reset"; exit 1; \
	elif grep -q '^reset: $(GATE_FAULT_PORT) .* FAIL' $(GATE_FAULT_DIR)/reset_open/reset.log && \
	  [ $$(grep -c '^reset: .* FAIL' $(GATE_FAULT_DIR)/reset_open/reset.log) -eq 1 ]; then \
	  echo "reset-sim-fault: reset_open fails on $(GATE_FAULT_PORT) alone, as it must"; \
	else \
	  echo "reset-sim-fault: FAIL, reset_open failed, but not on $(GATE_FAULT_PORT) alone"; exit 1; \
	fi
