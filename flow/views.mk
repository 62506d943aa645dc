# ============================================================================
# views.mk
# Hand-off views of the routed pcs_top
# ============================================================================

VIEWS_DIR     ?= build/views
VIEWS_SOURCE  ?= $(FINAL_DIR)
VIEWS_CORNERS := ss tt ff
VIEWS_THREADS := 4

VIEWS_LIBS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_STAMPS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/timing_$(corner).stamp)
VIEWS_FILES  := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .sdc .v .spef .gds) $(VIEWS_LIBS)

# The views keep their logs apart from the flow's, and the stages that they
# wait for keep theirs.
$(VIEWS_DIR)/%: private FLOW_LOGS := $(VIEWS_DIR)/logs

# ============================================================================
# Content stamps
# ============================================================================

$(VIEWS_DIR)/abstract.stamp: FORCE | $(VIEWS_SOURCE)/$(TOP).odb
	$(call stamp,$(VIEWS_SOURCE)/$(TOP).odb $(SDC_FILES) flow/write_views.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))

$(VIEWS_STAMPS): $(VIEWS_DIR)/timing_%.stamp: FORCE | $(VIEWS_SOURCE)/$(TOP).odb
	$(call stamp,$(VIEWS_SOURCE)/$(TOP).odb $(VIEWS_SOURCE)/$(TOP).spef $(SDC_FILES) flow/write_views.tcl $(FLOW_COMMON),$(FLOW_SETTINGS) $*)

# ============================================================================
# Views
# ============================================================================

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).sdc &: $(VIEWS_DIR)/abstract.stamp
	FLOW_IN=$(VIEWS_SOURCE)/$(TOP).odb FLOW_SDC=$(FLOW_SDC) FLOW_CORNER=ss FLOW_THREADS=$(VIEWS_THREADS) \
	    FLOW_OUT_LEF=$(VIEWS_DIR)/$(TOP).lef FLOW_OUT_SDC=$(VIEWS_DIR)/$(TOP).sdc \
	    $(call layout_stage,flow/write_views.tcl,abstract)

# Each corner gets a session of its own, with its own libraries alone, so
# that no model can mix the delays of two corners.
$(VIEWS_LIBS): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/timing_%.stamp
	FLOW_IN=$(VIEWS_SOURCE)/$(TOP).odb FLOW_SDC=$(FLOW_SDC) FLOW_SPEF=$(VIEWS_SOURCE)/$(TOP).spef \
	    FLOW_CORNER=$* FLOW_THREADS=$(VIEWS_THREADS) FLOW_OUT_LIB=$@ \
	    $(call layout_stage,flow/write_views.tcl,timing_$*)

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef: $(VIEWS_SOURCE)/$(TOP).odb
	@mkdir -p $(@D)
	cp $(VIEWS_SOURCE)/$(notdir $@) $@

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_SOURCE)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEWS_FILES)
	python3 flow/check_views.py $(VIEWS_DIR) $(TOP) $(VIEWS_CORNERS) > $(VIEWS_DIR)/logs/check.log; \
	    status=$$?; cat $(VIEWS_DIR)/logs/check.log; exit $$status

.PHONY: views
