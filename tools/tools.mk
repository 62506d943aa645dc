# ============================================================================
# tools.mk
# Commands of the synthesis, layout and equivalence tools
# ============================================================================

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL  := eqcheck

# ============================================================================
# Synthesis
# ============================================================================

# tools/synth.tcl takes its settings from the SYNTH_* variables below. High
# effort gave 3 % fewer cells than medium for the same placed slack.
SYNTH_EFFORT ?= high

# Synthesis reads a copy of the RTL, which the equivalence reference reads
# too, so both rest on the same text while the sources move on.
SNAPSHOT_FILES = $(addprefix $(SYNTH_DIR)/,$(RTL_FILES))

define synth_recipe
	@mkdir -p $(SYNTH_DIR) $(FLOW_LOGS)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/rtl
	cp --parents $(RTL_FILES) $(SYNTH_DIR)/
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_VTS="$(FLOW_VTS)" \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_MACROS="$(MACROS)" SYNTH_FILES="$(SNAPSHOT_FILES)" \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_TOOL) tools/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 || { tail -30 $(FLOW_LOGS)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(FLOW_LOGS)/synth.log
endef

# $(call eco_logic_recipe,source,constraints,netlist,log,parameters): one small module of
# the late revision's netlist patch, synthesized on its own with the base's
# cell choice and the flavours of ECO_VTS.
ECO_LOGIC_LIBS = $(foreach vt,$(ECO_VTS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    SEQ_$(vt)VT_SS_nldm_220123.lib INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz))

define eco_logic_recipe
	@mkdir -p $(dir $(3)) $(dir $(4))
	$(SYNTH_TOOL) --top $(basename $(notdir $(1))) $(addprefix --lib ,$(ECO_LOGIC_LIBS)) --threads $(FLOW_THREADS) \
	    --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --sdc $(2) --same-polarity $(if $(5),-G $(5)) -o $(3) $(1) \
	    > $(4) 2>&1 || { tail -30 $(4); exit 1; }
	@grep -E 'FLOW-040' $(4)
endef

# ============================================================================
# Layout
# ============================================================================

# $(call layout_stage,script,log): one stage script in OpenROAD's Tcl, with
# its inputs and outputs named by FLOW_* variables in the environment.
layout_stage = $(LAYOUT_TOOL) -exit $(1) > $(FLOW_LOGS)/$(2).log 2>&1 || { tail -30 $(FLOW_LOGS)/$(2).log; exit 1; }

# $(call layout_run,script,log): the same, leaving the exit status to the
# caller, for checks whose log is shown either way.
layout_run = $(LAYOUT_TOOL) -exit $(1) > $(FLOW_LOGS)/$(2).log 2>&1

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
EQUIV_DIR   = $(realpath $(FLOW_DIR))/eqcheck
EQUIV_LIBS  = $(FLOW_LIBS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

define eqcheck_recipe
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/$(TOP).ref.v $(SNAPSHOT_FILES) \
	    > $(FLOW_LOGS)/eqcheck_ref.log 2>&1 || { tail -30 $(FLOW_LOGS)/eqcheck_ref.log; exit 1; }
	tclsh tools/strip_scan_outputs.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/net/$(TOP).v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/hints
	EQCHECK_LIBS="$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))" EQCHECK_THREADS=$(FLOW_THREADS) \
	    envsubst < tools/eqcheck_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -3 run.log; cp run.log $(realpath $(FLOW_LOGS))/eqcheck.log; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,

# The placed netlist against the RTL that synthesis read.
EQUIV_NETLIST ?= $(FLOW_DIR)/$(TOP)_placed.v

equivalence: $(FLOW_DIR)/6_detail_place.odb
	$(eqcheck_recipe)

.PHONY: equivalence

# ============================================================================
# Versions
# ============================================================================

tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(EQUIV_TOOL) --version
	@poppy --version

.PHONY: tool-versions
