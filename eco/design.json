{
  "top": "shiso_ec",
  "files": [
    "build/eco/src/rtl/bit_sync.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/gap_cause.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sram_1p.sv",
    "build/eco/src/rtl/sample_fifo.sv",
    "build/eco/src/rtl/afe_bridge.sv",
    "build/eco/src/rtl/fir_lane.sv",
    "build/eco/src/rtl/tail_fir.sv",
    "build/eco/src/rtl/synthesizer.sv",
    "build/eco/src/rtl/engine_multiplier.sv",
    "build/eco/src/rtl/update_engine.sv",
    "build/eco/src/rtl/apb_core_port.sv",
    "build/eco/src/rtl/apb_bank.sv",
    "build/eco/src/rtl/run_control.sv",
    "build/eco/src/rtl/shiso_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "afe_clk",
      "period_ns": 28.306,
      "target_ns": 28.306
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "afe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shiso_ec_tb",
    "files": [
      "build/eco/src/model/shiso_ec_model.sv",
      "build/eco/src/tb/shiso_ec_tb_pkg.sv",
      "build/eco/src/tb/shiso_ec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput +core_ns=8.387",
      "+test=core_reset",
      "+test=afe_reset",
      "+test=apb_reset",
      "+test=min_resets",
      "+test=overflow",
      "+test=apb",
      "+test=limits",
      "+test=collisions",
      "+test=scan_mode",
      "+test=gap_cause"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/shiso_ec_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/eco/src/constraints/shiso_ec_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
