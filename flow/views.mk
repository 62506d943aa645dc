# ============================================================================
# views.mk
# Hand-off views of the routed pcs_top
# ============================================================================

VIEWS_DIR      ?= build/views
VIEWS_SOURCE   ?= $(FINAL_DIR)
VIEWS_BASE_LEF ?=
VIEWS_CORNERS  := ss tt ff
VIEWS_MODES    := func shift
VIEWS_THREADS  := 4

VIEWS_SDC_func  := $(FLOW_SDC)
VIEWS_SDC_shift := $(SHIFT_SDC)

VIEWS_LIBS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SDCS   := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS_STAMPS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/timing_$(corner).stamp)
VIEWS_MODE_STAMPS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/constraints_$(mode).stamp)
VIEWS_FILES  := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v .spef .gds) $(VIEWS_SDCS) $(VIEWS_LIBS)

# The views keep their logs apart from the flow's, and the stages that they
# wait for keep theirs.
$(VIEWS_DIR)/%: private FLOW_LOGS := $(VIEWS_DIR)/logs

# ============================================================================
# Content stamps
# ============================================================================

# The routed database, netlist and parasitics are hashed once, and the other
# stamps hash that stamp.
$(VIEWS_DIR)/source.stamp: FORCE | $(VIEWS_SOURCE)/$(TOP).odb
	$(call stamp,$(addprefix $(VIEWS_SOURCE)/$(TOP),.odb .v .spef),$(VIEWS_SOURCE))

$(VIEWS_DIR)/abstract.stamp: FORCE | $(VIEWS_DIR)/source.stamp
	$(call stamp,$(VIEWS_DIR)/source.stamp flow/write_views.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))

$(VIEWS_MODE_STAMPS): $(VIEWS_DIR)/constraints_%.stamp: FORCE | $(VIEWS_DIR)/source.stamp
	$(call stamp,$(VIEWS_DIR)/source.stamp $(SDC_FILES) flow/write_views.tcl $(FLOW_COMMON),$(FLOW_SETTINGS) $* $(VIEWS_SDC_$*))

$(VIEWS_STAMPS): $(VIEWS_DIR)/timing_%.stamp: FORCE | $(VIEWS_DIR)/source.stamp
	$(call stamp,$(VIEWS_DIR)/source.stamp $(SDC_FILES) flow/write_views.tcl $(FLOW_COMMON),$(FLOW_SETTINGS) $*)

# ============================================================================
# Views
# ============================================================================

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/abstract.stamp
	FLOW_IN=$(VIEWS_SOURCE)/$(TOP).odb FLOW_CORNER=ss FLOW_THREADS=$(VIEWS_THREADS) FLOW_OUT_LEF=$@ \
	    $(call layout_stage,flow/write_views.tcl,abstract)

# One session a mode, at SS, so that each SDC names the reference registers
# of its own mode.
$(VIEWS_SDCS): $(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/constraints_%.stamp
	FLOW_IN=$(VIEWS_SOURCE)/$(TOP).odb FLOW_SDC=$(VIEWS_SDC_$*) FLOW_SPEF=$(VIEWS_SOURCE)/$(TOP).spef \
	    FLOW_CORNER=ss FLOW_THREADS=$(VIEWS_THREADS) FLOW_OUT_SDC=$@ \
	    $(call layout_stage,flow/write_views.tcl,constraints_$*)

# Each corner gets a session of its own, with its own libraries alone, so
# that no model can mix the delays of two corners.
$(VIEWS_LIBS): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/timing_%.stamp
	FLOW_IN=$(VIEWS_SOURCE)/$(TOP).odb FLOW_SDC=$(FLOW_SDC) FLOW_SPEF=$(VIEWS_SOURCE)/$(TOP).spef \
	    FLOW_CORNER=$* FLOW_THREADS=$(VIEWS_THREADS) FLOW_OUT_LIB=$@ \
	    $(call layout_stage,flow/write_views.tcl,timing_$*)

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef &: $(VIEWS_DIR)/source.stamp
	cp $(VIEWS_SOURCE)/$(TOP).v $(VIEWS_SOURCE)/$(TOP).spef $(VIEWS_DIR)/

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_SOURCE)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Check
# ============================================================================

# VIEWS_BASE_LEF names the abstract of another revision, whose pins and
# supply shapes the abstract must equal.
views: $(VIEWS_FILES) $(VIEWS_BASE_LEF)
	python3 flow/check_views.py $(VIEWS_DIR) $(TOP) --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) \
	    $(if $(VIEWS_BASE_LEF),--base-lef $(VIEWS_BASE_LEF)) > $(VIEWS_DIR)/logs/check.log; \
	    status=$$?; cat $(VIEWS_DIR)/logs/check.log; exit $$status

.PHONY: views
