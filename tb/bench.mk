# ============================================================================
# bench.mk
# Top-level testbench runs
# ============================================================================

BENCH_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_DIR    := build/bench
BENCH_TOP    := pcs_tb

BENCH_FILES  := tb/pcs_tb_pkg.sv tb/pcs_tb_ahb.sv tb/pcs_tb_points.sv \
                tb/pcs_tb_stream_mon.sv tb/pcs_tb.sv
BENCH_MODELS := models/fakeram_256x128.v models/fakeram7_256x32.v \
                models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_R.v \
                models/AO22x1_ASAP7_75t_R.v models/INVx1_ASAP7_75t_R.v

# design.json names the RTL once it exists, with the package first.
BENCH_RTL    := $(shell cd $(BENCH_ROOT) && if [ -f design.json ]; then \
                  python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
                else \
                  echo rtl/pcs_pkg.sv $$(ls rtl/*.sv | grep -v '^rtl/pcs_pkg.sv$$'); \
                fi)

# One entry per run, separated by ';', used until design.json lists them
BENCH_RUNS   := +test=workload;+test=review_scenes;+test=overflow;+test=malformed;\
+test=config;+test=degenerate;+test=backpressure +seed=7;+test=tables +seed=11;\
+test=reset_core;+test=reset_ahb;+test=reset_both +seed=3 +verilator+rand+reset+2;\
+test=backpressure +case=review_scenes +seed=5

export BENCH_RUNS

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

BENCH_BINARY := $(BENCH_DIR)/obj_dir/$(BENCH_TOP)

.PHONY: bench bench-build

bench-build: $(BENCH_ROOT)/$(BENCH_BINARY)

$(BENCH_ROOT)/$(BENCH_BINARY): $(addprefix $(BENCH_ROOT)/,$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES))
	mkdir -p $(BENCH_ROOT)/$(BENCH_DIR)
	cd $(BENCH_ROOT) && verilator --binary --timing -j 3 -Wno-fatal --timescale 1ns/1ps \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj_dir -o $(BENCH_TOP) \
	    $(filter-out $(BENCH_MODELS),$(BENCH_RTL)) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

bench: bench-build
	cd $(BENCH_ROOT) && tb/run_bench.sh $(BENCH_DIR)/logs $(BENCH_BINARY)

# ----------------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------------

include $(BENCH_ROOT)/tools/bench_sim.mk
