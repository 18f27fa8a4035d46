{
  "top": "merbabu_tf",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp.sv",
    "rtl/sram_tp.sv",
    "rtl/ahb_slave.sv",
    "rtl/cdc_bridge.sv",
    "rtl/weight_table.sv",
    "rtl/trunk_stage.sv",
    "rtl/lane.sv",
    "rtl/acc_bank.sv",
    "rtl/hit_intake.sv",
    "rtl/peak_finder.sv",
    "rtl/centroid.sv",
    "rtl/csr.sv",
    "rtl/merbabu_tf.sv"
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
      "tb/merbabu_tf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=event",
      "+test=latency",
      "+test=overlap",
      "+test=many_peaks",
      "+test=saturation",
      "+test=edges",
      "+test=stalls +seed=3",
      "+test=ahb",
      "+test=reset_clk",
      "+test=reset_ahb",
      "+test=reset_both +case=table_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/merbabu_model.py",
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
