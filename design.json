{
  "top": "gabbro_sdm",
  "files": [
    "rtl/sdm_pkg.sv",
    "rtl/sdm_sync.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_sram_32x46.sv",
    "rtl/sdm_reset.sv",
    "rtl/sdm_fb_port.sv",
    "rtl/sdm_fb_fifo.sv",
    "rtl/sdm_estimator.sv",
    "rtl/sdm_feedback.sv",
    "rtl/sdm_inverter_multiplier.sv",
    "rtl/sdm_inverter_divider.sv",
    "rtl/sdm_inverter.sv",
    "rtl/sdm_pattern.sv",
    "rtl/sdm_config.sv",
    "rtl/sdm_broadcast.sv",
    "rtl/sdm_tile_table.sv",
    "rtl/sdm_tile_metric.sv",
    "rtl/sdm_tile_distance.sv",
    "rtl/sdm_tile_compress.sv",
    "rtl/sdm_tile_min.sv",
    "rtl/sdm_tile_llr.sv",
    "rtl/sdm_tile.sv",
    "rtl/gabbro_sdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fec",
      "period_ns": 1.212,
      "target_ns": 1.212
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fec_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gabbro_sdm_tb",
    "files": [
      "model/sdm_model_pkg.sv",
      "tb/gabbro_sdm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_dsp",
      "+test=reset_fec",
      "+test=reset_both",
      "+test=cfg",
      "+test=freeze",
      "+test=table",
      "+test=corner",
      "+test=guard",
      "+test=tile",
      "+test=reset_overlap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdm_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "sdm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/gabbro_sdm.sdc"
    ]
  },
  "goal": {
    "figure": "latency_cycles",
    "claimed": 19
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}