# ============================================================================
# Makefile
# Build targets of the segmentation engine
# ============================================================================

.DEFAULT_GOAL := place

include flow/flow.mk
include tb/bench.mk
include model/model.mk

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

.PHONY: signoff-bench ci
