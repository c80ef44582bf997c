{
  "top": "kampala_bdt",
  "files": [
    "rtl/kampala_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/core_registers.sv",
    "rtl/feature_builder.sv",
    "rtl/halo_store.sv",
    "rtl/hit_intake.sv",
    "rtl/hit_map.sv",
    "rtl/kampala_bdt.sv",
    "rtl/neighbor_link.sv",
    "rtl/neighbor_map.sv",
    "rtl/register_port.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_accumulator.sv",
    "rtl/score_lane.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_cell.sv",
    "rtl/tree_engine.sv",
    "rtl/tree_memory.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kampala_bdt_tb",
    "files": [
      "tb/kampala_model.sv",
      "tb/kampala_bench_pkg.sv",
      "tb/kampala_bdt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=registers+reset+stop",
      "+test=backpressure+burst+stall+random +seed=3",
      "+test=edges+neighbors+random +seed=1",
      "+test=held+idle+crossing +seed=5"
    ],
    "timescale": "1ns/1ps",
    "seconds": 60
  },
  "spec": "doc/interface.rst",
  "model": "tb/kampala_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mhits_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "KAMPALA_LANES": 6
  }
}
