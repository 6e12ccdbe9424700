{
  "top": "pec_engine",
  "files": [
    "build/eco2/src/rtl/pec_pkg.sv",
    "build/eco2/src/rtl/sram_2048x39.sv",
    "build/eco2/src/rtl/sram_2p_128x64.sv",
    "build/eco2/src/rtl/sram_2p_64x64.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sync_cell.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/reg_port.sv",
    "build/eco2/src/rtl/reg_file.sv",
    "build/eco2/src/rtl/pec_sequencer.sv",
    "build/eco2/src/rtl/shot_intake.sv",
    "build/eco2/src/rtl/record_queue.sv",
    "build/eco2/src/rtl/shot_store.sv",
    "build/eco2/src/rtl/rasterizer.sv",
    "build/eco2/src/rtl/row_buffer.sv",
    "build/eco2/src/rtl/row_filter.sv",
    "build/eco2/src/rtl/column_filter.sv",
    "build/eco2/src/rtl/exposure_window.sv",
    "build/eco2/src/rtl/dose_divider.sv",
    "build/eco2/src/rtl/dose_updater.sv",
    "build/eco2/src/rtl/dose_output.sv",
    "build/eco2/src/rtl/pec_engine.sv"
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
      "build/eco2/src/tb/pec_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=sizes +cases=build/eco2/src/tests/cases",
      "+test=counts +cases=build/eco2/src/tests/cases",
      "+test=edges_class +cases=build/eco2/src/tests/cases",
      "+test=clustered +cases=build/eco2/src/tests/cases",
      "+test=straddled +cases=build/eco2/src/tests/cases",
      "+test=class_edge +cases=build/eco2/src/tests/cases",
      "+test=stalls +stalls=1 +seed=3 +cases=build/eco2/src/tests/cases",
      "+test=reset_core +cases=build/eco2/src/tests/cases",
      "+test=reset_reg +cases=build/eco2/src/tests/cases",
      "+test=reset_both +cases=build/eco2/src/tests/cases",
      "+test=hold +then=status_eco2 +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/pec_model.py",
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
