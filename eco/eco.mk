# ============================================================================
# eco.mk
# Late revision: patched copy, its cases, bench and model check
# ============================================================================

ECO_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_SRC    := $(ECO_ROOT)/build/eco/src
ECO_PATCH  := $(ECO_ROOT)/eco/late_change.patch
ECO_STAMP  := $(ECO_SRC)/.applied
ECO_COPY   := rtl model tb tests doc models design.json tools/bench_sim.mk
ECO_INPUTS := $(ECO_PATCH) $(ECO_ROOT)/eco/root_design.py $(shell cd $(ECO_ROOT) && find $(ECO_COPY) -type f -not -path '*/__pycache__/*')
ECO_FROZEN := $(notdir $(patsubst %/,%,$(dir $(wildcard $(ECO_ROOT)/tests/cases/*/stim.hex))))

.PHONY: eco-src eco-patch eco-bench eco-model-check

# ============================================================================
# Patched copy
# ============================================================================

# Dry run of the patch in tree $(1), logged to $(2). A hunk that needs an
# offset or fuzz counts as a failure, because the tree under the patch is
# frozen.
define eco_patch_dry_run
	cd $(1) && patch -p1 -F0 --dry-run < $(ECO_PATCH) > $(2) 2>&1 \
	    || { cat $(2); echo "$@: the patch does not apply"; exit 1; }
	if grep -E -i 'offset|fuzz|reversed|failed' $(2); then \
	    echo "$@: the patch does not apply cleanly"; exit 1; fi
endef

# The copy keeps its own build folder, so the bench is rebuilt only for
# changed sources.
define eco_src_recipe
	mkdir -p $(ECO_SRC)
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	cd $(ECO_ROOT) && cp -p -r --parents $(ECO_COPY) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	$(call eco_patch_dry_run,$(ECO_SRC),$(ECO_SRC)/patch.log)
	cd $(ECO_SRC) && patch -p1 -F0 -s < $(ECO_PATCH)
	$(MAKE) -C $(ECO_SRC) -f model/model.mk cases
	python3 $(ECO_ROOT)/eco/root_design.py $(ECO_SRC)/design.json $(ECO_ROOT)/build/eco/design.json build/eco/src
	touch $(ECO_STAMP)
	@echo "eco-src: $(shell grep -c '^+++ ' $(ECO_PATCH)) files patched in $(ECO_SRC)"
endef

eco-src:
	$(eco_src_recipe)

# The same dry run on the checkout itself, which holds the files of the copy
eco-patch:
	mkdir -p $(ECO_ROOT)/build/eco
	$(call eco_patch_dry_run,$(ECO_ROOT),$(ECO_ROOT)/build/eco/patch.log)
	@echo "eco-patch: $(shell grep -c '^+++ ' $(ECO_PATCH)) files patched cleanly"

$(ECO_STAMP): $(ECO_INPUTS)
	$(eco_src_recipe)

# Every frozen case must come out of the late model unchanged, since none of
# them writes RUN_SCALE. The base runs of the late bench then show R13.
define eco_frozen_check
	@same=0; total=0; \
	for name in $(ECO_FROZEN); do \
	    total=$$((total + 1)); \
	    if diff -r -q $(ECO_ROOT)/tests/cases/$$name $(ECO_SRC)/tests/cases/$$name > /dev/null 2>&1; \
	    then same=$$((same + 1)); \
	    else echo "eco: case $$name of the late model differs from the frozen case"; fi; \
	done; \
	echo "eco: $$same of $$total frozen cases reproduced by the late model"; \
	[ $$total -gt 0 ] && [ $$same -eq $$total ]
endef

# ============================================================================
# Checks
# ============================================================================

eco-model-check: $(ECO_STAMP)
	$(eco_frozen_check)
	$(MAKE) -C $(ECO_SRC) -f model/model.mk model-check

eco-bench: $(ECO_STAMP)
	$(eco_frozen_check)
	$(MAKE) -C $(ECO_SRC) -f tb/bench.mk bench
