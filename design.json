{
  "top": "ellsworth_plt",
  "files": [
    "rtl/plt_pkg.sv",
    "rtl/ellsworth_plt.sv",
    "rtl/plt_accumulator.sv",
    "rtl/plt_apb.sv",
    "rtl/plt_clock_gate.sv",
    "rtl/plt_clock_mux.sv",
    "rtl/plt_cluster.sv",
    "rtl/plt_color_table.sv",
    "rtl/plt_cu_buffer.sv",
    "rtl/plt_distance_array.sv",
    "rtl/plt_distance_unit.sv",
    "rtl/plt_divider.sv",
    "rtl/plt_histogram.sv",
    "rtl/plt_histogram_bank.sv",
    "rtl/plt_index.sv",
    "rtl/plt_index_map.sv",
    "rtl/plt_ingest.sv",
    "rtl/plt_minimum_tree.sv",
    "rtl/plt_output.sv",
    "rtl/plt_predictor.sv",
    "rtl/plt_quantizer.sv",
    "rtl/plt_reset_sync.sv",
    "rtl/plt_run.sv",
    "rtl/plt_sequencer.sv",
    "rtl/plt_settings.sv",
    "rtl/plt_sram_256x128.sv",
    "rtl/plt_sram_256x32.sv",
    "rtl/plt_sram_256x34.sv",
    "rtl/plt_sram_64x28.sv",
    "rtl/plt_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ellsworth_plt_tb",
    "files": [
      "tb/ellsworth_plt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=stalls +ec_stall=30 +cost_stall=30 +pix_gap=20 +seed=1",
      "+test=escapes",
      "+test=cluster",
      "+test=framing",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=predictor",
      "+test=workload +ec_stall=70 +cost_stall=50 +seed=5",
      "+test=core_reset +ec_stall=40 +cost_stall=40 +pix_gap=20 +seed=2 +test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/plt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cu_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
