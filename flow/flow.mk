# ============================================================================
# flow.mk
# Synthesis through routing and GDS of pcs_top
# ============================================================================

TOP           := pcs_top
FLOW_DIR      := build/flow
FLOW_LOGS     := $(FLOW_DIR)/logs
FLOW_REPORTS  := $(FLOW_DIR)/reports
SYNTH_DIR     := $(FLOW_DIR)/synth
FINAL_DIR     := $(FLOW_DIR)/final
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS  := 6
PICTURE_WIDTH := 800
FLOW_VTS      := R L
SPARE_VTS     := SL
MACROS        := fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
FLOW_SDC      := constraints/pcs_func.sdc
SHIFT_SDC     := constraints/pcs_shift.sdc
SDC_FILES     := $(wildcard constraints/*.sdc) constraints/pcs_scan_chains.tcl
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Synthesis maps to FLOW_VTS alone. The layout and the equivalence checker
# also read the spares' flavours.
FLOW_LIBS := $(foreach vt,$(FLOW_VTS) $(SPARE_VTS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    SEQ_$(vt)VT_SS_nldm_220123.lib INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz))

include tools/tools.mk

export PLATFORM_DIR FLOW_VTS SPARE_VTS FLOW_REPORTS

# ============================================================================
# Content stamps
# ============================================================================

# A stage runs again only when the content of its inputs or settings changes.
# Each stamp holds a hash of them and is rewritten only when that hash moves,
# so make sees a new stamp exactly then. The stage before is an order-only
# prerequisite of the stamp: it is brought up to date first, and a rerun that
# leaves its output unchanged stops there.
define stamp
	@mkdir -p $(dir $@) $(FLOW_LOGS) $(FLOW_REPORTS)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON   := flow/settings.tcl flow/read_libraries.tcl
ROUTE_COMMON  := flow/settings.tcl flow/read_corners.tcl flow/read_modes.tcl flow/netlist_trace.tcl flow/macro_branch.tcl
FLOW_SETTINGS := $(FLOW_VTS) $(SPARE_VTS) $(FLOW_SDC) $(PLATFORM_DIR)

$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(RTL_FILES) $(FLOW_VTS) $(FLOW_SDC) $(PLATFORM_DIR) $(SYNTH_EFFORT) $(MACROS))

$(FLOW_DIR)/floorplan.stamp: FORCE | $(SYNTH_DIR)/$(TOP).v
	$(call stamp,$(SYNTH_DIR)/$(TOP).v $(SDC_FILES) flow/floorplan.tcl flow/pin_order.cfg $(FLOW_COMMON),$(FLOW_SETTINGS))

$(FLOW_DIR)/power_grid.stamp: FORCE | $(FLOW_DIR)/1_floorplan.odb
	$(call stamp,$(FLOW_DIR)/1_floorplan.odb flow/power_grid.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))

$(FLOW_DIR)/scan_swap.stamp: FORCE | $(FLOW_DIR)/2_power_grid.odb
	$(call stamp,$(FLOW_DIR)/2_power_grid.odb flow/scan_swap.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))

$(FLOW_DIR)/global_place.stamp: FORCE | $(FLOW_DIR)/3_scan_swap.odb
	$(call stamp,$(FLOW_DIR)/3_scan_swap.odb $(SDC_FILES) flow/global_place.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))

$(FLOW_DIR)/spare_cells.stamp: FORCE | $(FLOW_DIR)/4_global_place.odb
	$(call stamp,$(FLOW_DIR)/4_global_place.odb flow/spare_cells.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))

$(FLOW_DIR)/scan_stitch.stamp: FORCE | $(FLOW_DIR)/4_1_spare_cells.odb
	$(call stamp,$(FLOW_DIR)/4_1_spare_cells.odb $(SDC_FILES) flow/scan_stitch.tcl flow/netlist_trace.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))

$(FLOW_DIR)/detail_place.stamp: FORCE | $(FLOW_DIR)/5_scan_stitch.odb
	$(call stamp,$(FLOW_DIR)/5_scan_stitch.odb $(SDC_FILES) flow/detail_place.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))

$(FLOW_DIR)/report_timing.stamp: FORCE | $(FLOW_DIR)/6_detail_place.odb
	$(call stamp,$(FLOW_DIR)/6_detail_place.odb $(SDC_FILES) flow/report_timing.tcl flow/break_margin.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))

$(FLOW_DIR)/place_repair.stamp: FORCE | $(FLOW_DIR)/6_detail_place.odb
	$(call stamp,$(FLOW_DIR)/6_detail_place.odb $(SDC_FILES) flow/place_repair.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))

$(FLOW_DIR)/cts.stamp: FORCE | $(FLOW_DIR)/7_place_repair.odb
	$(call stamp,$(FLOW_DIR)/7_place_repair.odb $(SDC_FILES) flow/clock_tree.tcl $(ROUTE_COMMON),$(FLOW_SETTINGS))

$(FLOW_DIR)/global_route.stamp: FORCE | $(FLOW_DIR)/8_cts.odb
	$(call stamp,$(FLOW_DIR)/8_cts.odb $(SDC_FILES) flow/global_route.tcl $(ROUTE_COMMON),$(FLOW_SETTINGS))

$(FLOW_DIR)/detail_route.stamp: FORCE | $(FLOW_DIR)/9_global_route.odb
	$(call stamp,$(FLOW_DIR)/9_global_route.odb $(SDC_FILES) flow/detail_route.tcl $(ROUTE_COMMON),$(FLOW_SETTINGS))

$(FLOW_DIR)/finish.stamp: FORCE | $(FLOW_DIR)/10_detail_route.odb
	$(call stamp,$(FLOW_DIR)/10_detail_route.odb flow/finish.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))

$(FLOW_DIR)/gds.stamp: FORCE | $(FINAL_DIR)/$(TOP).odb
	$(call stamp,$(FINAL_DIR)/$(TOP).def flow/stream_gds.py,$(PLATFORM_DIR))

$(FLOW_DIR)/picture.stamp: FORCE | $(FINAL_DIR)/$(TOP).odb
	$(call stamp,$(FINAL_DIR)/$(TOP).def flow/layout_picture.tcl,$(PLATFORM_DIR) $(PICTURE_WIDTH))

# ============================================================================
# Stages
# ============================================================================

$(SYNTH_DIR)/$(TOP).v: $(FLOW_DIR)/synth.stamp
	$(synth_recipe)

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	FLOW_NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_SDC=$(FLOW_SDC) FLOW_OUT=$@ \
	    $(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(FLOW_DIR)/2_power_grid.odb: $(FLOW_DIR)/power_grid.stamp
	FLOW_IN=$(FLOW_DIR)/1_floorplan.odb FLOW_OUT=$@ \
	    $(call layout_stage,flow/power_grid.tcl,2_power_grid)

$(FLOW_DIR)/3_scan_swap.odb: $(FLOW_DIR)/scan_swap.stamp
	FLOW_IN=$(FLOW_DIR)/2_power_grid.odb FLOW_OUT=$@ \
	    $(call layout_stage,flow/scan_swap.tcl,3_scan_swap)

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/global_place.stamp
	FLOW_IN=$(FLOW_DIR)/3_scan_swap.odb FLOW_SDC=$(FLOW_SDC) FLOW_OUT=$@.new \
	    FLOW_OUT_DEF=$(FLOW_DIR)/$(TOP)_global.def \
	    $(call layout_stage,flow/global_place.tcl,4_global_place)
	mv $@.new $@

# Spares join the placed logic before scan and the clock tree, so that
# neither sees them.
$(FLOW_DIR)/4_1_spare_cells.odb: $(FLOW_DIR)/spare_cells.stamp
	FLOW_IN=$(FLOW_DIR)/4_global_place.odb FLOW_OUT=$@.new \
	    $(call layout_stage,flow/spare_cells.tcl,4_1_spare_cells)
	mv $@.new $@
	@grep -E '^spare' $(FLOW_LOGS)/4_1_spare_cells.log

$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/scan_stitch.stamp
	FLOW_IN=$(FLOW_DIR)/4_1_spare_cells.odb FLOW_SDC=$(FLOW_SDC) FLOW_OUT=$@ \
	    FLOW_OUT_CHAINS=$(FLOW_REPORTS)/scan_chains.txt \
	    $(call layout_stage,flow/scan_stitch.tcl,5_scan_stitch)

$(FLOW_DIR)/6_detail_place.odb: $(FLOW_DIR)/detail_place.stamp
	FLOW_IN=$(FLOW_DIR)/5_scan_stitch.odb FLOW_SDC=$(FLOW_SDC) FLOW_OUT=$@.new \
	    FLOW_OUT_DEF=$(FLOW_DIR)/$(TOP)_placed.def FLOW_OUT_NETLIST=$(FLOW_DIR)/$(TOP)_placed.v \
	    $(call layout_stage,flow/detail_place.tcl,6_detail_place)
	mv $@.new $@

$(FLOW_DIR)/7_place_repair.odb: $(FLOW_DIR)/place_repair.stamp
	FLOW_IN=$(FLOW_DIR)/6_detail_place.odb FLOW_SDC=$(FLOW_SDC) FLOW_OUT=$@.new \
	    $(call layout_stage,flow/place_repair.tcl,7_place_repair)
	mv $@.new $@

$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/cts.stamp
	FLOW_IN=$(FLOW_DIR)/7_place_repair.odb FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_OUT=$@.new \
	    $(call layout_stage,flow/clock_tree.tcl,8_cts)
	mv $@.new $@

$(FLOW_DIR)/9_global_route.odb: $(FLOW_DIR)/global_route.stamp
	FLOW_IN=$(FLOW_DIR)/8_cts.odb FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_OUT=$@.new FLOW_REPORTS=$(FLOW_REPORTS) \
	    $(call layout_stage,flow/global_route.tcl,9_global_route)
	mv $@.new $@

$(FLOW_DIR)/10_detail_route.odb: $(FLOW_DIR)/detail_route.stamp
	FLOW_IN=$(FLOW_DIR)/9_global_route.odb FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_OUT=$@.new FLOW_REPORTS=$(FLOW_REPORTS) \
	    $(call layout_stage,flow/detail_route.tcl,10_detail_route)
	mv $@.new $@

$(FINAL_DIR)/$(TOP).odb: $(FLOW_DIR)/finish.stamp
	@mkdir -p $(FINAL_DIR)
	FLOW_IN=$(FLOW_DIR)/10_detail_route.odb FLOW_OUT=$@.new FLOW_OUT_DEF=$(FINAL_DIR)/$(TOP).def \
	    FLOW_OUT_NETLIST=$(FINAL_DIR)/$(TOP).v FLOW_OUT_SPEF=$(FINAL_DIR)/$(TOP).spef \
	    $(call layout_stage,flow/finish.tcl,11_finish)
	mv $@.new $@

# KLayout merges the final DEF with the kit's cell layouts, the spares'
# flavours included.
$(FINAL_DIR)/$(TOP).gds: $(FLOW_DIR)/gds.stamp
	FLOW_VTS="$(FLOW_VTS) $(SPARE_VTS)" klayout -zz -rd def_file=$(FINAL_DIR)/$(TOP).def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	    -r flow/stream_gds.py > $(FLOW_LOGS)/12_gds.log 2>&1 || { tail -30 $(FLOW_LOGS)/12_gds.log; exit 1; }
	@grep '^stream:' $(FLOW_LOGS)/12_gds.log
	@grep -q '^stream: wrote' $(FLOW_LOGS)/12_gds.log || { echo "gds: no GDS written"; exit 1; }

# OpenROAD draws the final DEF at the width of the records' pictures.
$(FLOW_DIR)/$(TOP).png: $(FLOW_DIR)/picture.stamp
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/$(TOP).def PICTURE_OUT=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    openroad -no_init -exit flow/layout_picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 || { tail -30 $(FLOW_LOGS)/picture.log; exit 1; }

# The late change's window, as the routed floorplan check measured it
$(FLOW_DIR)/eco_room.png: $(FINAL_DIR)/$(TOP).odb flow/layout_picture.tcl
	$(MAKE) check-final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/$(TOP).def PICTURE_OUT=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	PICTURE_AREA="$$(awk '$$1 == "eco_room_window_um" {print $$2, $$3, $$4, $$5}' $(FLOW_LOGS)/check_final.log)" \
	    openroad -no_init -exit flow/layout_picture.tcl > $(FLOW_LOGS)/eco_room_picture.log 2>&1 || { tail -30 $(FLOW_LOGS)/eco_room_picture.log; exit 1; }

eco-room-picture: $(FLOW_DIR)/eco_room.png

$(FLOW_REPORTS)/summary.rpt: $(FLOW_DIR)/report_timing.stamp
	FLOW_IN=$(FLOW_DIR)/6_detail_place.odb FLOW_SDC=$(FLOW_SDC) \
	    $(call layout_stage,flow/report_timing.tcl,report_timing)
	@cat $@

# ============================================================================
# Targets
# ============================================================================

synth: $(SYNTH_DIR)/$(TOP).v

floorplan: $(FLOW_DIR)/2_power_grid.odb

place: $(FLOW_REPORTS)/summary.rpt

cts: $(FLOW_DIR)/8_cts.odb

route: $(FINAL_DIR)/$(TOP).odb

gds: $(FINAL_DIR)/$(TOP).gds

picture: $(FLOW_DIR)/$(TOP).png

final: route gds picture routed-timing

# Routed timing and clocks, one mode and corner a session as sign-off times
# them.
routed-timing: $(FINAL_DIR)/$(TOP).odb
	for run in func:$(FLOW_SDC) shift:$(SHIFT_SDC); do mode=$${run%%:*}; for corner in ss ff; do \
	    FLOW_IN=$< FLOW_SDC=$${run#*:} FLOW_SPEF=$(FINAL_DIR)/$(TOP).spef FLOW_MODE=$$mode \
	        FLOW_CORNER=$$corner FLOW_REPORTS=$(FLOW_REPORTS) \
	        $(call layout_stage,flow/report_routed.tcl,routed_$${mode}_$$corner) && \
	    cat $(FLOW_REPORTS)/routed_$${mode}_$${corner}_summary.rpt || exit 1; \
	done; done

clocks: $(FINAL_DIR)/$(TOP).odb
	for corner in ss ff; do \
	    FLOW_IN=$< FLOW_SDC=$(FLOW_SDC) FLOW_SPEF=$(FINAL_DIR)/$(TOP).spef FLOW_CORNER=$$corner \
	        $(call layout_run,flow/report_clocks.tcl,clocks_$$corner); status=$$?; \
	    grep -v -E '^(read|wrote|generated-by|\[)' $(FLOW_LOGS)/clocks_$$corner.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# CI: the flow through global placement, held to its constraints, macros and
# supplies in both modes.
ci-flow: $(FLOW_DIR)/4_global_place.odb
	FLOW_IN=$< FLOW_SDC=$(FLOW_SDC) $(call layout_stage,flow/ci_checks.tcl,ci_func)
	@grep -E '^(ci:|CI )' $(FLOW_LOGS)/ci_func.log
	FLOW_IN=$< FLOW_SDC=$(SHIFT_SDC) $(call layout_stage,flow/ci_checks.tcl,ci_shift)
	@grep -E '^(ci:|CI )' $(FLOW_LOGS)/ci_shift.log

# The run-break check's gate-enable part on a scratch copy of a routed layout
# whose worst decision path also drives a clock gate's enable, against a
# reserve above that path's slack. It passes when the check fails on the
# gate-enable path, and fails when the check passes or stops on anything
# else. BREAK_GATE_IN names the layout, with its SPEF beside it.
BREAK_GATE_DIR     := $(FLOW_DIR)/break_gate
BREAK_GATE_IN      ?= $(FINAL_DIR)/$(TOP).odb
BREAK_GATE_SPEF    ?= $(BREAK_GATE_IN:.odb=.spef)
BREAK_GATE_RESERVE ?= 250.0

break-margin-bad: $(BREAK_GATE_IN)
	@mkdir -p $(BREAK_GATE_DIR)/reports $(FLOW_LOGS)
	FLOW_IN=$< FLOW_SDC=$(FLOW_SDC) FLOW_SPEF=$(BREAK_GATE_SPEF) FLOW_OUT=$(BREAK_GATE_DIR)/$(TOP).odb \
	    $(call layout_stage,flow/break_gate_tap.tcl,break_gate_tap)
	@grep '^gate_tap' $(FLOW_LOGS)/break_gate_tap.log
	FLOW_IN=$(BREAK_GATE_DIR)/$(TOP).odb FLOW_SDC=$(FLOW_SDC) FLOW_SPEF=$(BREAK_GATE_SPEF) FLOW_MODE=func \
	    FLOW_CORNER=ss FLOW_REPORTS=$(BREAK_GATE_DIR)/reports RUN_BREAK_SLACK_LEAST=$(BREAK_GATE_RESERVE) \
	    $(call layout_run,flow/report_routed.tcl,break_gate_check); status=$$?; \
	grep -E '^(run_break|merger_loop|RUN BREAK|Error)' $(FLOW_LOGS)/break_gate_check.log; \
	if [ $$status -ne 0 ] && grep -q '^Error: .*run-break margin under .* to gate enables has' $(FLOW_LOGS)/break_gate_check.log; then \
	    echo "break-margin-bad: the gate-enable part failed, exit $$status"; \
	else \
	    echo "break-margin-bad: no gate-enable miss, exit $$status"; exit 1; \
	fi

check-floorplan: $(FLOW_DIR)/6_detail_place.odb
	FLOW_IN=$< $(call layout_stage,flow/check_floorplan.tcl,check_floorplan)
	@grep -v -E '^(read|wrote|generated-by|\[INFO)' $(FLOW_LOGS)/check_floorplan.log

# The same targets on the routed layout, after the tree and repair buffers.
check-final: $(FINAL_DIR)/$(TOP).odb
	FLOW_IN=$< $(call layout_stage,flow/check_floorplan.tcl,check_final)
	@grep -v -E '^(read|wrote|generated-by|\[INFO)' $(FLOW_LOGS)/check_final.log

# Spares by kind and cluster, their share of the cells and their reach from
# every register
spare-report: $(FINAL_DIR)/$(TOP).odb
	FLOW_IN=$< $(call layout_stage,flow/spare_report.tcl,spare_report)
	@grep -E '^(spare|slvt|reach)' $(FLOW_LOGS)/spare_report.log

signoff-early: $(FLOW_DIR)/6_detail_place.odb
	signoff run signoff/pcs.toml --early $(FLOW_DIR)/$(TOP)_placed.def

# CI's early sign-off, on the DEF that ci-flow placed.
ci-early: $(FLOW_DIR)/4_global_place.odb
	signoff run signoff/pcs.toml --early $(FLOW_DIR)/$(TOP)_global.def

FORCE:

.PHONY: synth floorplan place cts route gds picture eco-room-picture final routed-timing clocks ci-flow ci-early check-floorplan check-final \
    spare-report break-margin-bad signoff-early FORCE
.DELETE_ON_ERROR:
