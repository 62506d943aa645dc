# ============================================================================
# Makefile
# Build targets of the segmentation engine
# ============================================================================

.DEFAULT_GOAL := place

include flow/flow.mk
