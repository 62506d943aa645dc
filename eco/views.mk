# ============================================================================
# views.mk
# Layout and hand-off views of the late revision
# ============================================================================

ECO_VIEWS := build/eco/views

.PHONY: eco-gds eco-views

# ============================================================================
# GDS
# ============================================================================

$(ECO_FLOW)/gds.stamp: private FLOW_LOGS := $(ECO_FLOW)/logs
$(ECO_FLOW)/gds.stamp: FORCE | $(ECO_FINAL)/$(TOP).odb
	$(call stamp,$(ECO_FINAL)/$(TOP).def flow/stream_gds.py,$(PLATFORM_DIR))

# KLayout merges the late DEF with the kit's cell layouts, as for the base.
$(ECO_FINAL)/$(TOP).gds: $(ECO_FLOW)/gds.stamp
	FLOW_VTS="$(ECO_VTS)" klayout -zz -rd def_file=$(ECO_FINAL)/$(TOP).def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	    -r flow/stream_gds.py > $(ECO_FLOW)/logs/12_gds.log 2>&1 || { tail -30 $(ECO_FLOW)/logs/12_gds.log; exit 1; }
	@grep '^stream:' $(ECO_FLOW)/logs/12_gds.log
	@grep -q '^stream: wrote' $(ECO_FLOW)/logs/12_gds.log || { echo "eco-gds: no GDS written"; exit 1; }

eco-gds: $(ECO_FINAL)/$(TOP).gds

# ============================================================================
# Views
# ============================================================================

# The base recipe writes the late views. The late layout and GDS are brought
# up to date here first, so the inner make takes the database as it stands
# (-o) and does not walk the late layout's stages a second time. The late
# abstract must keep the base's pins and supply shapes.
eco-views: $(ECO_FINAL)/$(TOP).odb $(ECO_FINAL)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef
	$(MAKE) -o $(ECO_FINAL)/$(TOP).odb VIEWS_DIR=$(ECO_VIEWS) VIEWS_SOURCE=$(ECO_FINAL) \
	    VIEWS_BASE_LEF=$(VIEWS_DIR)/$(TOP).lef views
