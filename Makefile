# ============================================================================
# Makefile
# Build targets of the segmentation engine
# ============================================================================

.DEFAULT_GOAL := place

include flow/flow.mk
include flow/views.mk
include tb/bench.mk
include model/model.mk
include tools/checks_sim.mk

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

# Whole sign-off of the final layout, run outside CI
signoff: final
	signoff run $(SIGNOFF_CONFIG)

.PHONY: signoff-bench ci feed-points signoff
