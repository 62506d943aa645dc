# ============================================================================
# metal.mk
# Metal-only late revision on the base's spares
# ============================================================================

METAL_FLOW    := build/metal/flow
METAL_FINAL   := $(METAL_FLOW)/final
METAL_CHECKS  := build/metal/checks
METAL_VIEWS   := build/metal/views

.PHONY: metal-map metal-layout metal-gds metal-views metal-routed-timing metal-frozen metal-check-layout \
    metal-scan-sim metal-reset-xcheck metal-report metal-signoff

# ============================================================================
# Mapping
# ============================================================================

# The all-layer revision's patched netlist is mapped onto the spares of the
# routed base. Nothing of the late layout is used.
$(METAL_FLOW)/map.stamp: FORCE | $(ECO_FLOW)/$(TOP)_scan.v $(FINAL_DIR)/$(TOP).odb
	$(call stamp,$(ECO_FLOW)/$(TOP)_scan.v $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).def eco/map_spares.py eco/patch_netlist.py eco/scan_netlist.py,)

$(METAL_FLOW)/changes.txt: $(METAL_FLOW)/map.stamp
	@mkdir -p $(METAL_FLOW)/reports
	python3 eco/map_spares.py --base $(FINAL_DIR)/$(TOP).v --late $(ECO_FLOW)/$(TOP)_scan.v \
	    --def $(FINAL_DIR)/$(TOP).def --changes $@.new --map $(METAL_FLOW)/register_map.txt \
	    --report $(METAL_FLOW)/reports/spare_map.rpt \
	    --chains-in $(ECO_FLOW)/reports/scan_chains.txt --chains-out $(METAL_FLOW)/reports/scan_chains.txt
	mv $@.new $@

metal-map: $(METAL_FLOW)/changes.txt

# ============================================================================
# Layout
# ============================================================================

$(METAL_FLOW)/layout.stamp: FORCE | $(METAL_FLOW)/changes.txt
	$(call stamp,$(FINAL_DIR)/$(TOP).odb $(METAL_FLOW)/changes.txt $(SDC_FILES) eco/metal_layout.tcl $(ROUTE_COMMON),$(FLOW_SETTINGS))

$(METAL_FLOW)/10_detail_route.odb: private FLOW_LOGS := $(METAL_FLOW)/logs
$(METAL_FLOW)/10_detail_route.odb: $(METAL_FLOW)/layout.stamp
	@mkdir -p $(METAL_FLOW)/logs $(METAL_FLOW)/reports
	FLOW_IN=$(FINAL_DIR)/$(TOP).odb FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
	    FLOW_CHANGES=$(METAL_FLOW)/changes.txt FLOW_OUT=$@.new FLOW_REPORTS=$(METAL_FLOW)/reports \
	    $(call layout_stage,eco/metal_layout.tcl,metal_layout)
	mv $@.new $@
	@grep -E '^metal' $(METAL_FLOW)/logs/metal_layout.log

# The base's finish stage writes the views. The base is filled, so it adds
# no filler.
$(METAL_FINAL)/$(TOP).odb: private FLOW_LOGS := $(METAL_FLOW)/logs
$(METAL_FINAL)/$(TOP).odb: $(METAL_FLOW)/10_detail_route.odb
	@mkdir -p $(METAL_FINAL)
	FLOW_IN=$< FLOW_OUT=$@.new FLOW_OUT_DEF=$(METAL_FINAL)/$(TOP).def \
	    FLOW_OUT_NETLIST=$(METAL_FINAL)/$(TOP).v FLOW_OUT_SPEF=$(METAL_FINAL)/$(TOP).spef \
	    $(call layout_stage,flow/finish.tcl,metal_finish)
	mv $@.new $@

metal-layout: $(METAL_FINAL)/$(TOP).odb

$(METAL_FLOW)/gds.stamp: private FLOW_LOGS := $(METAL_FLOW)/logs
$(METAL_FLOW)/gds.stamp: FORCE | $(METAL_FINAL)/$(TOP).odb
	$(call stamp,$(METAL_FINAL)/$(TOP).def flow/stream_gds.py,$(PLATFORM_DIR))

$(METAL_FINAL)/$(TOP).gds: $(METAL_FLOW)/gds.stamp
	FLOW_VTS="$(FLOW_VTS) $(SPARE_VTS)" klayout -zz -rd def_file=$(METAL_FINAL)/$(TOP).def -rd gds_file=$@ \
	    -rd platform=$(PLATFORM_DIR) -r flow/stream_gds.py > $(METAL_FLOW)/logs/12_gds.log 2>&1 \
	    || { tail -30 $(METAL_FLOW)/logs/12_gds.log; exit 1; }
	@grep '^stream:' $(METAL_FLOW)/logs/12_gds.log
	@grep -q '^stream: wrote' $(METAL_FLOW)/logs/12_gds.log || { echo "metal-gds: no GDS written"; exit 1; }

metal-gds: $(METAL_FINAL)/$(TOP).gds

metal-views: $(METAL_FINAL)/$(TOP).odb $(METAL_FINAL)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef
	$(MAKE) -o $(METAL_FINAL)/$(TOP).odb VIEWS_DIR=$(METAL_VIEWS) VIEWS_SOURCE=$(METAL_FINAL) \
	    VIEWS_BASE_LEF=$(VIEWS_DIR)/$(TOP).lef views

# ============================================================================
# Own checks
# ============================================================================

metal-routed-timing: private FLOW_LOGS := $(METAL_FLOW)/logs
metal-routed-timing: $(METAL_FINAL)/$(TOP).odb
	for run in func:$(FLOW_SDC) shift:$(SHIFT_SDC); do mode=$${run%%:*}; for corner in ss ff; do \
	    FLOW_IN=$< FLOW_SDC=$${run#*:} FLOW_SPEF=$(METAL_FINAL)/$(TOP).spef FLOW_MODE=$$mode \
	        FLOW_CORNER=$$corner FLOW_REPORTS=$(METAL_FLOW)/reports FLOW_LOGS=$(METAL_FLOW)/logs \
	        $(call layout_stage,flow/report_routed.tcl,routed_$${mode}_$$corner) && \
	    cat $(METAL_FLOW)/reports/routed_$${mode}_$${corner}_summary.rpt || exit 1; \
	done; done

# The frozen table and the crossing entries of the metal revision's
# sign-off, from the register map
metal-frozen: $(METAL_FINAL)/$(TOP).odb
	python3 eco/metal_signoff.py --map $(METAL_FLOW)/register_map.txt --out signoff/pcs_metal_frozen.toml

metal-check-layout: $(METAL_FINAL)/$(TOP).odb
	$(MAKE) --no-print-directory eco-check-layout ECO_CHECKS=$(METAL_CHECKS) ECO_LATE_LAYOUT=$(METAL_FINAL)/$(TOP).odb

metal-scan-sim: $(METAL_FINAL)/$(TOP).odb
	$(MAKE) --no-print-directory eco-scan-sim ECO_CHECKS=$(METAL_CHECKS) ECO_LATE_NETLIST=$(METAL_FINAL)/$(TOP).v \
	    ECO_LATE_CHAINS=$(METAL_FLOW)/reports/scan_chains.txt

# Four-state reset on the metal netlist itself, with the kit's cell models
# in each flavour and the macros' models alone, since its new resets are
# built from spare gates
METAL_XCHECK_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

metal-reset-xcheck: $(METAL_FINAL)/$(TOP).odb
	rm -rf $(METAL_CHECKS)/reset/cells
	mkdir -p $(METAL_CHECKS)/reset/cells
	for file in $(METAL_XCHECK_CELLS); do for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(METAL_CHECKS)/reset/cells/$${vt}_$$(basename $$file); \
	done; done
	$(MAKE) --no-print-directory -f tools/checks_sim.mk reset-xcheck XCHECK_DIR=$(METAL_CHECKS)/reset \
	    XCHECK_RTL="$(METAL_XCHECK_CELLS) $$(echo $(METAL_CHECKS)/reset/cells/*.v) $(METAL_FINAL)/$(TOP).v" \
	    XCHECK_MODELS="$(SCAN_MACROS)" XCHECK_FLAGS=-nospecify

# Spares used and left, nets routed again and the layers whose shapes differ
# from the base's GDS
metal-report: $(METAL_FINAL)/$(TOP).gds $(FINAL_DIR)/$(TOP).gds
	python3 eco/metal_report.py --map-report $(METAL_FLOW)/reports/spare_map.rpt \
	    --changes $(METAL_FLOW)/changes.txt --log $(METAL_FLOW)/logs/metal_layout.log \
	    --base-gds $(FINAL_DIR)/$(TOP).gds --metal-gds $(METAL_FINAL)/$(TOP).gds \
	    --out $(METAL_FLOW)/reports/metal.rpt
