{
  "top": "pcs_top",
  "files": [
    "rtl/pcs_pkg.sv",
    "rtl/pcs_sync.sv",
    "rtl/pcs_reset_sync.sv",
    "rtl/pcs_clock_gate.sv",
    "rtl/pcs_sram_256x128.sv",
    "rtl/pcs_sram_256x32.sv",
    "rtl/pcs_regfile_64x64.sv",
    "rtl/pcs_fifo.sv",
    "rtl/pcs_skid_buffer.sv",
    "rtl/pcs_ahb_regs.sv",
    "rtl/pcs_cdc.sv",
    "rtl/pcs_ingest.sv",
    "rtl/pcs_sector_buf.sv",
    "rtl/pcs_fit_lane.sv",
    "rtl/pcs_solver_div.sv",
    "rtl/pcs_solver.sv",
    "rtl/pcs_sector_seq.sv",
    "rtl/pcs_run_former.sv",
    "rtl/pcs_merger.sv",
    "rtl/pcs_out_stream.sv",
    "rtl/pcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pcs_tb",
    "files": [
      "tb/pcs_tb_pkg.sv",
      "tb/pcs_tb_ahb.sv",
      "tb/pcs_tb_points.sv",
      "tb/pcs_tb_stream_mon.sv",
      "tb/pcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=review_scenes",
      "+test=overflow",
      "+test=malformed",
      "+test=config",
      "+test=degenerate",
      "+test=backpressure +seed=7",
      "+test=tables +seed=11",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both +seed=3 +verilator+rand+reset+2",
      "+test=backpressure +case=review_scenes +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pcs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pcs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_column",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
