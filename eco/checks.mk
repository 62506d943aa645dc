# ============================================================================
# checks.mk
# Own checks of the late revision's layout, scan and reset
# ============================================================================

ECO_CHECKS       ?= build/eco/checks
ECO_BASE_LAYOUT  ?= $(FINAL_DIR)/$(TOP).odb
ECO_LATE_LAYOUT  ?= $(ECO_FINAL)/$(TOP).odb
ECO_LATE_NETLIST ?= $(ECO_FINAL)/$(TOP).v
ECO_LATE_CHAINS  ?= $(ECO_FLOW)/reports/scan_chains.txt

.PHONY: eco-check-layout eco-scan-sim eco-reset-xcheck

# ============================================================================
# Layout against the base
# ============================================================================

# The checks read the databases as they stand and never rebuild them, so a
# missing layout fails here rather than starting the flow.
eco-check-layout: private FLOW_LOGS := $(ECO_CHECKS)/logs
eco-check-layout:
	@for layout in $(ECO_BASE_LAYOUT) $(ECO_LATE_LAYOUT); do \
	    test -f $$layout || { echo "eco-check-layout: layout $$layout not found"; exit 1; }; \
	done
	@mkdir -p $(ECO_CHECKS)/logs
	rm -f $(ECO_CHECKS)/base_layout.txt $(ECO_CHECKS)/late_layout.txt
	FLOW_IN=$(ECO_BASE_LAYOUT) FLOW_OUT=$(ECO_CHECKS)/base_layout.txt \
	    $(call layout_stage,eco/check_eco.tcl,check_eco_base)
	FLOW_IN=$(ECO_LATE_LAYOUT) FLOW_OUT=$(ECO_CHECKS)/late_layout.txt \
	    $(call layout_stage,eco/check_eco.tcl,check_eco_late)
	python3 eco/check_eco.py --base $(ECO_CHECKS)/base_layout.txt --late $(ECO_CHECKS)/late_layout.txt

# ============================================================================
# Scan shift on the late netlist
# ============================================================================

eco-scan-sim:
	@test -f $(ECO_LATE_NETLIST) || { echo "eco-scan-sim: late netlist $(ECO_LATE_NETLIST) not found"; exit 1; }
	@test -f $(ECO_LATE_CHAINS) || { echo "eco-scan-sim: chain report $(ECO_LATE_CHAINS) not found, the late layout stage must write it"; exit 1; }
	$(MAKE) --no-print-directory -f tools/checks_sim.mk scan-sim SCAN_NETLIST=$(ECO_LATE_NETLIST) \
	    SCAN_CHAINS=$(ECO_LATE_CHAINS) SCAN_DIR=$(ECO_CHECKS)/scan

# ============================================================================
# Four-state reset on the late RTL
# ============================================================================

# The patched copy lists its files relative to its own root.
ECO_LIST_RTL = python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))'

eco-reset-xcheck: $(ECO_STAMP)
	@test -f $(ECO_SRC)/design.json || { echo "eco-reset-xcheck: $(ECO_SRC)/design.json not found"; exit 1; }
	files=$$($(ECO_LIST_RTL) $(ECO_SRC)) && \
	$(MAKE) --no-print-directory -f tools/checks_sim.mk reset-xcheck XCHECK_DIR=$(ECO_CHECKS)/reset \
	    XCHECK_RTL="$$files" XCHECK_MODELS="$(wildcard $(ECO_SRC)/models/*.v)" \
	    XCHECK_TB=$(ECO_SRC)/tb/reset/pcs_reset_xcheck_tb.sv
