{
  "top": "shiso_ec",
  "files": [
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/gap_cause.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_1p.sv",
    "rtl/sample_fifo.sv",
    "rtl/afe_bridge.sv",
    "rtl/fir_lane.sv",
    "rtl/tail_fir.sv",
    "rtl/synthesizer.sv",
    "rtl/engine_multiplier.sv",
    "rtl/update_engine.sv",
    "rtl/apb_core_port.sv",
    "rtl/apb_bank.sv",
    "rtl/run_control.sv",
    "rtl/shiso_ec.sv"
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
      "model/shiso_ec_model.sv",
      "tb/shiso_ec_tb_pkg.sv",
      "tb/shiso_ec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput +core_ns=8.387",
      "+test=core_reset,tx_reset",
      "+test=afe_reset,long_stop",
      "+test=apb_reset,tx_renumber",
      "+test=min_resets,update_reset",
      "+test=overflow,held_opening",
      "+test=apb,late_stall,band_stall",
      "+test=limits,repeat_whole",
      "+test=collisions,update_reset_whole",
      "+test=scan_mode",
      "+test=gap_cause,renumber,repeat_constellation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/shiso_ec_model.sv",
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
      "constraints/shiso_ec_func.sdc"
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
