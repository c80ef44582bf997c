{
  "top": "kampala_bdt",
  "files": [
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/kampala_pkg.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/clock_gate.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/core_registers.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/feature_builder.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/halo_store.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/hit_intake.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/hit_map.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/kampala_bdt.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/neighbor_link.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/neighbor_map.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/register_port.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/reset_sync.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/ring_accumulator.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/score_lane.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/sram_128x64.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/sram_256x128.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/sram_256x32.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/sram_64x256.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/sync_cell.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/tree_engine.sv",
    "build/kampala_bdt_6lanes_1g2_eco2/src/rtl/tree_memory.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.832,
      "target_ns": 0.832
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
      "build/kampala_bdt_6lanes_1g2_eco2/src/tb/kampala_model.sv",
      "build/kampala_bdt_6lanes_1g2_eco2/src/tb/kampala_bench_pkg.sv",
      "build/kampala_bdt_6lanes_1g2_eco2/src/tb/kampala_bdt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +period_ns=0.832",
      "+test=registers+reset+stop +period_ns=0.832",
      "+test=backpressure+burst+stall+random +seed=3 +period_ns=0.832",
      "+test=edges+neighbors+random +seed=1 +period_ns=0.832",
      "+test=held+idle+crossing+limit +seed=5 +period_ns=0.832",
      "+test=off+off_pair +seed=2 +period_ns=0.832",
      "+test=off_workload+off_held +period_ns=0.832"
    ],
    "timescale": "1ns/1ps",
    "seconds": 60
  },
  "spec": "doc/interface.rst",
  "model": "build/kampala_bdt_6lanes_1g2_eco2/src/tb/kampala_model.sv",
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
