# ============================================================================
# checks_sim.mk
# Scan shift and reset checks in Poppy
# ============================================================================

# The late revision runs both checks on its own netlist and RTL, in folders
# of its own, by setting the ?= variables below.
CHECKS_DIR := build/checks_sim

# ============================================================================
# Scan shift on the final netlist
# ============================================================================

SCAN_NETLIST ?= build/flow/final/pcs_top.v
SCAN_CHAINS  ?= build/flow/reports/scan_chains.txt
SCAN_DIR     ?= $(CHECKS_DIR)/scan
SCAN_MACROS  := models/fakeram_256x128.v models/fakeram7_256x32.v models/fakeregfile_64x64.v
SCAN_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS   := $(wildcard $(SCAN_KIT)/asap7sc7p5t_*_RVT_TT_*.v $(SCAN_KIT)/empty.v)

# The kit models RVT cells alone. The LVT and SLVT cells have the same
# function, so each model file is copied into the build folder under the _L
# and _SL cell names.
# empty.v gives taps and fillers an empty body, for netlists that keep them.
.PHONY: scan-sim

scan-sim:
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: netlist $(SCAN_NETLIST) not found"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan-sim: chain report $(SCAN_CHAINS) not found"; exit 1; }
	@test -n "$(SCAN_CELLS)" || { echo "scan-sim: no cell models in $(SCAN_KIT)"; exit 1; }
	rm -rf $(SCAN_DIR)/cells $(SCAN_DIR)/chains.txt
	mkdir -p $(SCAN_DIR)/cells
	for file in $(SCAN_CELLS); do for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(SCAN_DIR)/cells/$${vt}_$$(basename $$file); \
	done; done
	python3 tb/scan/scan_chain_trace.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --out $(SCAN_DIR)/chains.txt
	printf '%s\n' $(SCAN_CELLS) $(SCAN_DIR)/cells/*.v $(SCAN_MACROS) $(SCAN_NETLIST) \
	    tb/scan/pcs_scan_tb.sv > $(SCAN_DIR)/files.f
	timeout 1200 poppy sim -f $(SCAN_DIR)/files.f --top pcs_scan_tb -nospecify --timescale 1ns/1ps \
	    --threads 4 --build-threads 4 --cache $(SCAN_DIR)/cache +chains=$(SCAN_DIR)/chains.txt \
	    > $(SCAN_DIR)/scan_sim.log 2>&1; \
	    status=$$?; grep -v '^- ' $(SCAN_DIR)/scan_sim.log; \
	    [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(SCAN_DIR)/scan_sim.log | tail -n 1)" = "SCAN PASS" ]

# ============================================================================
# Four-state reset on the RTL
# ============================================================================

XCHECK_DIR    ?= $(CHECKS_DIR)/reset
XCHECK_RTL    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_MODELS ?= $(wildcard models/*.v)
XCHECK_TB     ?= tb/reset/pcs_reset_xcheck_tb.sv
# -nospecify for a netlist with the kit's cell models
XCHECK_FLAGS  ?=

.PHONY: reset-xcheck

reset-xcheck:
	@test -n "$(XCHECK_RTL)" || { echo "reset-xcheck: design.json lists no RTL"; exit 1; }
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_TB) > $(XCHECK_DIR)/files.f
	timeout 600 poppy sim -f $(XCHECK_DIR)/files.f --top pcs_reset_xcheck_tb $(XCHECK_FLAGS) --timescale 1ns/1ps --seed 1 \
	    --build-threads 4 --cache $(XCHECK_DIR)/cache > $(XCHECK_DIR)/reset_xcheck.log 2>&1; \
	    status=$$?; grep -v '^- ' $(XCHECK_DIR)/reset_xcheck.log; \
	    [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(XCHECK_DIR)/reset_xcheck.log | tail -n 1)" = "XCHECK PASS" ]
