# ============================================================================
# union.mk
# Label stage run of the directed union case
# ============================================================================

# Uses BENCH_RTL and BENCH_MODELS of bench.mk, which the Makefile includes
# first.
UNION_DIR    := build/bench_union
UNION_TOP    := pcs_union_tb
UNION_FILES  := tb/pcs_tb_pkg.sv tb/pcs_tb_ahb.sv tb/pcs_tb_points.sv \
                tb/pcs_tb_stream_mon.sv tb/pcs_union_tb.sv
UNION_BINARY := $(UNION_DIR)/obj_dir/$(UNION_TOP)
UNION_RUNS   := +case=union_bound

.PHONY: bench-union

$(BENCH_ROOT)/$(UNION_BINARY): $(addprefix $(BENCH_ROOT)/,$(BENCH_RTL) $(BENCH_MODELS) $(UNION_FILES))
	mkdir -p $(BENCH_ROOT)/$(UNION_DIR)
	cd $(BENCH_ROOT) && verilator --binary --timing -j 3 -Wno-fatal --timescale 1ns/1ps \
	    --top-module $(UNION_TOP) -Mdir $(UNION_DIR)/obj_dir -o $(UNION_TOP) \
	    $(filter-out $(BENCH_MODELS),$(BENCH_RTL)) $(BENCH_MODELS) $(UNION_FILES) > $(UNION_DIR)/build.log 2>&1 \
	    || { tail -n 30 $(UNION_DIR)/build.log; exit 1; }

bench-union: $(BENCH_ROOT)/$(UNION_BINARY)
	cd $(BENCH_ROOT) && BENCH_ENTRIES="$(UNION_RUNS)" tb/run_bench.sh $(UNION_DIR)/logs $(UNION_BINARY)
