# ============================================================================
# layout.mk
# Late revision on the routed base layout
# ============================================================================

ECO_FLOW  := build/eco/flow
ECO_FINAL := $(ECO_FLOW)/final
ECO_RTL    = $(addprefix build/eco/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("build/eco/src/design.json"))["files"]))'))

.PHONY: eco-synth eco-layout

# ============================================================================
# Netlist
# ============================================================================

# The patched RTL is synthesized by the base revision's own recipe and
# settings, in a flow folder of its own.
eco-synth: $(ECO_STAMP)
	$(MAKE) FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" synth

$(ECO_FLOW)/netlist.stamp: FORCE | eco-synth $(FINAL_DIR)/$(TOP).odb
	$(call stamp,$(ECO_FLOW)/synth/$(TOP).v $(FINAL_DIR)/$(TOP).v eco/scan_netlist.py,)

$(ECO_FLOW)/$(TOP)_scan.v: $(ECO_FLOW)/netlist.stamp
	python3 eco/scan_netlist.py --base $(FINAL_DIR)/$(TOP).v --new $(ECO_FLOW)/synth/$(TOP).v \
	    --out $@ --report $(ECO_FLOW)/registers.rpt

# ============================================================================
# Layout
# ============================================================================

$(ECO_FLOW)/layout.stamp: FORCE | $(ECO_FLOW)/$(TOP)_scan.v
	$(call stamp,$(FINAL_DIR)/$(TOP).odb $(ECO_FLOW)/$(TOP)_scan.v $(SDC_FILES) eco/eco_layout.tcl $(ROUTE_COMMON),$(FLOW_SETTINGS))

$(ECO_FLOW)/10_detail_route.odb: private FLOW_LOGS := $(ECO_FLOW)/logs
$(ECO_FLOW)/10_detail_route.odb: $(ECO_FLOW)/layout.stamp
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	FLOW_IN=$(FINAL_DIR)/$(TOP).odb FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
	    FLOW_NETLIST=$(ECO_FLOW)/$(TOP)_scan.v FLOW_NEW_REGISTERS=$(ECO_FLOW)/registers.rpt \
	    FLOW_OUT=$@.new FLOW_REPORTS=$(ECO_FLOW)/reports \
	    $(call layout_stage,eco/eco_layout.tcl,eco_layout)
	mv $@.new $@
	@grep -E '^eco' $(ECO_FLOW)/logs/eco_layout.log

$(ECO_FINAL)/$(TOP).odb: private FLOW_LOGS := $(ECO_FLOW)/logs
$(ECO_FINAL)/$(TOP).odb: $(ECO_FLOW)/10_detail_route.odb
	@mkdir -p $(ECO_FINAL)
	FLOW_IN=$< FLOW_OUT=$@.new FLOW_OUT_DEF=$(ECO_FINAL)/$(TOP).def \
	    FLOW_OUT_NETLIST=$(ECO_FINAL)/$(TOP).v FLOW_OUT_SPEF=$(ECO_FINAL)/$(TOP).spef \
	    $(call layout_stage,flow/finish.tcl,eco_finish)
	mv $@.new $@

eco-layout: $(ECO_FINAL)/$(TOP).odb
