# ============================================================================
# bench_sim.mk
# Testbench runs in the Poppy four-state simulator
# ============================================================================

# Included by tb/bench.mk, whose file lists and run entries it uses. Every
# flop and memory starts unknown, so the runs also show that no control
# output stays unknown after reset.

POPPY_LIST := $(BENCH_DIR)/four_state.f

.PHONY: bench-4state

bench-4state:
	cd $(BENCH_ROOT) && mkdir -p $(BENCH_DIR) && \
	    printf '%s\n' $(filter-out $(BENCH_MODELS),$(BENCH_RTL)) $(BENCH_MODELS) $(BENCH_FILES) > $(POPPY_LIST) && \
	    BENCH_TIMEOUT_S=600 tb/run_bench.sh $(BENCH_DIR)/four_state_logs \
	        poppy sim -f $(POPPY_LIST) --top $(BENCH_TOP) --timescale 1ns/1ps --seed 1 \
	        --build-threads 3 --cache $(BENCH_DIR)/four_state_cache
