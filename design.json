{
  "top": "bev_fusion",
  "files": [
    "rtl/align.sv",
    "rtl/axil_slave.sv",
    "rtl/bank_slice.sv",
    "rtl/bev_fusion.sv",
    "rtl/cam_in.sv",
    "rtl/clock_gate.sv",
    "rtl/csr.sv",
    "rtl/divide.sv",
    "rtl/grid.sv",
    "rtl/grid_queue.sv",
    "rtl/label.sv",
    "rtl/label_fetch.sv",
    "rtl/label_line.sv",
    "rtl/label_merge.sv",
    "rtl/label_resolve.sv",
    "rtl/label_scan.sv",
    "rtl/label_stats.sv",
    "rtl/lane.sv",
    "rtl/lane_camera.sv",
    "rtl/lane_epoch.sv",
    "rtl/passthru.sv",
    "rtl/project.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "fabric_clk",
      "period_ns": 17.4,
      "target_ns": 17.4
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bev_fusion_tb",
    "files": [
      "tb/bev_fusion_tb.sv",
      "rtl/axil_slave.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=single_bank +case=single_bank +window=7000",
      "+test=cases +case=smoke,r1_staggered,r4_frames",
      "+test=cases +case=r5_objects,r6_calibration +ready=random +seed=3",
      "+test=cases +case=review_cases,random +ready=random +gaps=random +seed=5",
      "+test=crossing +seed=11",
      "+test=crossing +seed=12 +axi=random",
      "+test=resets +case=smoke +seed=13 +ready=random",
      "+test=resets +case=random +seed=17",
      "+test=directed +seed=19",
      "+test=lane",
      "+test=acknowledge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bev_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bev_fusion_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_updates",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}