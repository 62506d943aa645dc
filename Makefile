# ============================================================================
# Makefile
# Build targets of the segmentation engine
# ============================================================================

.DEFAULT_GOAL := place

include flow/flow.mk
include flow/views.mk
include tb/bench.mk
include tb/union.mk
include model/model.mk
include tools/checks_sim.mk
include eco/eco.mk
include eco/layout.mk
include eco/views.mk
include eco/checks.mk
include eco/metal.mk

# ============================================================================
# Sign-off
# ============================================================================

SIGNOFF_CONFIG := signoff/pcs.toml

# Quick sign-off groups; each run empties its own folder
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# ============================================================================
# CI
# ============================================================================

# Every step runs even when an earlier one fails, and the closing line
# counts them.
ci:
	bash .ci/steps.sh

# Chip grid feed points for the IR-drop check, from the final DEF's M7 straps
feed-points: $(FINAL_DIR)/$(TOP).def
	python3 flow/feed_points.py $< signoff/pcs_feeds.toml

# Whole sign-off of the final layout and the project's own checks, run
# outside CI. Every step runs, and the target fails if any of them fails.
# The feed points are written again from the final DEF first, so a changed
# outline shows as a change of signoff/pcs_feeds.toml. SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: final views feed-points
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) clocks || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-final || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) reset-xcheck || status=1; \
	$(MAKE) spare-report || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) metal-signoff || status=1; \
	echo "own checks and sign-off of the three revisions: exit $$status"; \
	exit $$status

# The late revision on the routed base, its views, its sign-off and its own
# checks. Every step runs, and the target fails if any of them fails.
ECO_SIGNOFF_CONFIG := signoff/pcs_eco.toml

eco-signoff: eco-layout eco-views eco-frozen
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-routed-timing || status=1; \
	$(MAKE) eco-check-layout || status=1; \
	$(MAKE) eco-scan-sim || status=1; \
	$(MAKE) eco-reset-xcheck || status=1; \
	$(MAKE) eco-equivalence || status=1; \
	echo "own checks and sign-off of the late revision: exit $$status"; \
	exit $$status

# The metal-only revision on the base's spares, its views, its sign-off and
# its own checks. The equivalence of the late synthesis netlist to the late
# RTL is the all-layer revision's, on the same RTL, and with the sign-off's
# equiv check it leads from the metal netlist to the late RTL.
METAL_SIGNOFF_CONFIG := signoff/pcs_metal.toml

metal-signoff: metal-layout metal-gds metal-views metal-frozen
	status=0; \
	signoff run $(METAL_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) metal-routed-timing || status=1; \
	$(MAKE) metal-check-layout || status=1; \
	$(MAKE) metal-scan-sim || status=1; \
	$(MAKE) metal-reset-xcheck || status=1; \
	$(MAKE) metal-report || status=1; \
	$(MAKE) eco-equivalence || status=1; \
	echo "own checks and sign-off of the metal revision: exit $$status"; \
	exit $$status

.PHONY: signoff-bench ci feed-points signoff eco-signoff metal-signoff
