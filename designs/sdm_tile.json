{
  "top": "sdm_tile",
  "files": [
    "rtl/sdm_pkg.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_tile_table.sv",
    "rtl/sdm_tile_metric.sv",
    "rtl/sdm_tile_distance.sv",
    "rtl/sdm_tile_compress.sv",
    "rtl/sdm_tile_min.sv",
    "rtl/sdm_tile_llr.sv",
    "rtl/sdm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gabbro_sdm_tb",
    "files": [
      "rtl/sdm_pkg.sv",
      "rtl/sdm_sync.sv",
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
      "rtl/gabbro_sdm.sv",
      "sim/fakeregfile_32x46.v",
      "model/sdm_model_pkg.sv",
      "tb/gabbro_sdm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_lane[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=tile"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdm_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "flow/tile/sdm_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}