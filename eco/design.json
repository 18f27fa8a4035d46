{
  "top": "merbabu_tf",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_sp.sv",
    "build/eco/src/rtl/sram_tp.sv",
    "build/eco/src/rtl/ahb_slave.sv",
    "build/eco/src/rtl/cdc_bridge.sv",
    "build/eco/src/rtl/weight_table.sv",
    "build/eco/src/rtl/trunk_stage.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/acc_bank.sv",
    "build/eco/src/rtl/hit_intake.sv",
    "build/eco/src/rtl/peak_finder.sv",
    "build/eco/src/rtl/centroid.sv",
    "build/eco/src/rtl/csr.sv",
    "build/eco/src/rtl/merbabu_tf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "hclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "merbabu_tf_tb",
    "files": [
      "build/eco/src/tb/merbabu_tf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case_dir=build/eco/src/tests/cases",
      "+test=event +case_dir=build/eco/src/tests/cases",
      "+test=latency +case_dir=build/eco/src/tests/cases",
      "+test=overlap +case_dir=build/eco/src/tests/cases",
      "+test=many_peaks +case_dir=build/eco/src/tests/cases",
      "+test=saturation +case_dir=build/eco/src/tests/cases",
      "+test=edges +case_dir=build/eco/src/tests/cases",
      "+test=stalls +seed=3 +case_dir=build/eco/src/tests/cases",
      "+test=ahb +case_dir=build/eco/src/tests/cases",
      "+test=reset_clk +case_dir=build/eco/src/tests/cases",
      "+test=reset_ahb +case_dir=build/eco/src/tests/cases",
      "+test=reset_both +case=table_order +case_dir=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/merbabu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/merbabu_tf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
