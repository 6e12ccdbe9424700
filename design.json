{
  "top": "pec_engine",
  "files": [
    "rtl/pec_pkg.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/pec_sequencer.sv",
    "rtl/shot_intake.sv",
    "rtl/record_queue.sv",
    "rtl/shot_store.sv",
    "rtl/rasterizer.sv",
    "rtl/row_buffer.sv",
    "rtl/row_filter.sv",
    "rtl/column_filter.sv",
    "rtl/exposure_window.sv",
    "rtl/dose_divider.sv",
    "rtl/dose_updater.sv",
    "rtl/dose_output.sv",
    "rtl/pec_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pec_engine_tb",
    "files": [
      "tb/pec_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=counts",
      "+test=edges_class",
      "+test=clustered",
      "+test=straddled",
      "+test=class_edge",
      "+test=stalls +stalls=1 +seed=3",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=hold +then=status_eco2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pec_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pec_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": 26499
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
