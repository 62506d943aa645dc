# ============================================================================
# layout.mk
# Late revision on the routed base layout
# ============================================================================

ECO_FLOW  := build/eco/flow
ECO_FINAL := $(ECO_FLOW)/final
ECO_RTL    = $(addprefix build/eco/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("build/eco/src/design.json"))["files"]))'))

.PHONY: eco-synth eco-layout eco-routed-timing eco-frozen eco-equivalence eco-picture

# ============================================================================
# Netlist
# ============================================================================

# The patched RTL is synthesized by the base revision's own recipe and
# settings, in a flow folder of its own.
eco-synth: $(ECO_STAMP)
	$(MAKE) FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" synth

# The late netlist is the base's final netlist with a patch: new registers
# beside their base neighbours and the small modules of eco/logic, each
# synthesized on its own.
# The patch may use SLVT cells, which the base leaves out, on its paths
# into the window, so its layout steps read that flavour too. The window's
# compressor is written cell by cell in eco/patch_netlist.py.
ECO_VTS       := $(FLOW_VTS) SL
ECO_LOGIC     := pcs_eco_regs pcs_eco_shift
ECO_LOGIC_DIR := $(ECO_FLOW)/logic
ECO_LIBERTY   := $(foreach vt,$(ECO_VTS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    SEQ_$(vt)VT_SS_nldm_220123.lib INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz))

$(ECO_LOGIC_DIR)/%.stamp: FORCE
	$(call stamp,eco/logic/$*.sv eco/logic/$*.sdc tools/tools.mk,$(ECO_VTS))

# The stamps stay after a run, so a module is synthesized again only when
# its source or constraints change.
.SECONDARY: $(addprefix $(ECO_LOGIC_DIR)/,$(addsuffix .stamp,$(ECO_LOGIC)))

$(ECO_LOGIC_DIR)/%.v: $(ECO_LOGIC_DIR)/%.stamp
	$(call eco_logic_recipe,eco/logic/$*.sv,eco/logic/$*.sdc,$@,$(ECO_FLOW)/logs/logic_$*.log)

$(ECO_FLOW)/netlist.stamp: FORCE | eco-synth $(FINAL_DIR)/$(TOP).odb $(addprefix $(ECO_LOGIC_DIR)/,$(addsuffix .v,$(ECO_LOGIC)))
	$(call stamp,$(ECO_FLOW)/synth/$(TOP).v $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).def eco/patch_netlist.py eco/scan_netlist.py \
	    $(addprefix $(ECO_LOGIC_DIR)/,$(addsuffix .v,$(ECO_LOGIC))),)

$(ECO_FLOW)/$(TOP)_scan.v: $(ECO_FLOW)/netlist.stamp
	@mkdir -p $(ECO_FLOW)/reports
	python3 eco/patch_netlist.py --base $(FINAL_DIR)/$(TOP).v --def $(FINAL_DIR)/$(TOP).def \
	    --late $(ECO_FLOW)/synth/$(TOP).v \
	    --logic $(ECO_LOGIC_DIR) --liberty $(ECO_LIBERTY) --out $@ --report $(ECO_FLOW)/registers.rpt \
	    --chains $(ECO_FLOW)/reports/scan_chains.txt

# ============================================================================
# Layout
# ============================================================================

$(ECO_FLOW)/layout.stamp: FORCE | $(ECO_FLOW)/$(TOP)_scan.v
	$(call stamp,$(FINAL_DIR)/$(TOP).odb $(ECO_FLOW)/$(TOP)_scan.v $(SDC_FILES) eco/eco_layout.tcl $(ROUTE_COMMON),$(FLOW_SETTINGS) $(ECO_VTS))

$(ECO_FLOW)/10_detail_route.odb: private FLOW_LOGS := $(ECO_FLOW)/logs
$(ECO_FLOW)/10_detail_route.odb: $(ECO_FLOW)/layout.stamp
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	FLOW_VTS="$(ECO_VTS)" FLOW_IN=$(FINAL_DIR)/$(TOP).odb FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
	    FLOW_NETLIST=$(ECO_FLOW)/$(TOP)_scan.v FLOW_NEW_REGISTERS=$(ECO_FLOW)/registers.rpt \
	    FLOW_OUT=$@.new FLOW_REPORTS=$(ECO_FLOW)/reports \
	    $(call layout_stage,eco/eco_layout.tcl,eco_layout)
	mv $@.new $@
	@grep -E '^eco' $(ECO_FLOW)/logs/eco_layout.log

$(ECO_FINAL)/$(TOP).odb: private FLOW_LOGS := $(ECO_FLOW)/logs
$(ECO_FINAL)/$(TOP).odb: $(ECO_FLOW)/10_detail_route.odb
	@mkdir -p $(ECO_FINAL)
	FLOW_VTS="$(ECO_VTS)" FLOW_IN=$< FLOW_OUT=$@.new FLOW_OUT_DEF=$(ECO_FINAL)/$(TOP).def \
	    FLOW_OUT_NETLIST=$(ECO_FINAL)/$(TOP).v FLOW_OUT_SPEF=$(ECO_FINAL)/$(TOP).spef \
	    $(call layout_stage,flow/finish.tcl,eco_finish)
	mv $@.new $@

eco-layout: $(ECO_FINAL)/$(TOP).odb

# Routed timing of the late revision, one mode and corner a session
eco-routed-timing: private FLOW_LOGS := $(ECO_FLOW)/logs
eco-routed-timing: $(ECO_FINAL)/$(TOP).odb
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	for run in func:$(FLOW_SDC) shift:$(SHIFT_SDC); do mode=$${run%%:*}; for corner in ss ff; do \
	    FLOW_VTS="$(ECO_VTS)" FLOW_IN=$< FLOW_SDC=$${run#*:} FLOW_SPEF=$(ECO_FINAL)/$(TOP).spef FLOW_MODE=$$mode \
	        FLOW_CORNER=$$corner FLOW_REPORTS=$(ECO_FLOW)/reports FLOW_LOGS=$(ECO_FLOW)/logs \
	        $(call layout_stage,flow/report_routed.tcl,routed_$${mode}_$$corner) && \
	    cat $(ECO_FLOW)/reports/routed_$${mode}_$${corner}_summary.rpt || exit 1; \
	done; done

# The frozen table of the late sign-off, from the layout's record of its cells
eco-frozen: $(ECO_FINAL)/$(TOP).odb
	python3 eco/frozen_except.py $(ECO_FLOW)/reports/eco_cells.rpt $(FINAL_DIR)/$(TOP).def signoff/pcs_eco_frozen.toml

# The late synthesis netlist proved against the late RTL by the equivalence
# checker. The sign-off's equiv check proves the routed late netlist equal
# to this netlist, so the two proofs lead from the late layout to the late
# RTL.
eco-equivalence: eco-synth
	$(MAKE) -o $(ECO_FLOW)/6_detail_place.odb FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" \
	    EQUIV_NETLIST=$(ECO_FLOW)/synth/$(TOP).v equivalence

# The late layout in the window of the base's room check, around the run former
$(ECO_FLOW)/eco_layout.png: $(ECO_FINAL)/$(TOP).odb flow/layout_picture.tcl
	$(MAKE) check-final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL)/$(TOP).def PICTURE_OUT=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	PICTURE_AREA="$$(awk '$$1 == "eco_room_window_um" {print $$2, $$3, $$4, $$5}' $(FLOW_LOGS)/check_final.log)" \
	    openroad -no_init -exit flow/layout_picture.tcl > $(ECO_FLOW)/logs/eco_picture.log 2>&1 || { tail -30 $(ECO_FLOW)/logs/eco_picture.log; exit 1; }

eco-picture: $(ECO_FLOW)/eco_layout.png
