{
  "top": "pcd_top",
  "files": [
    "rtl/pcd_gf_pkg.sv",
    "rtl/pcd_clock_gate.sv",
    "rtl/pcd_sram_64x256.sv",
    "rtl/pcd_eng_in.sv",
    "rtl/pcd_eng_cfg.sv",
    "rtl/pcd_plane_mem.sv",
    "rtl/pcd_row_decoder.sv",
    "rtl/pcd_col_accum.sv",
    "rtl/pcd_chase_cost.sv",
    "rtl/pcd_chase_sort.sv",
    "rtl/pcd_chase_merge.sv",
    "rtl/pcd_chase_eval.sv",
    "rtl/pcd_chase.sv",
    "rtl/pcd_fusion.sv",
    "rtl/pcd_egress_pack.sv",
    "rtl/pcd_eng_queue.sv",
    "rtl/pcd_eng_pass.sv",
    "rtl/pcd_eng_ctrl.sv",
    "rtl/pcd_engine.sv",
    "rtl/pcd_reset_sync.sv",
    "rtl/pcd_reset_copy.sv",
    "rtl/pcd_ingress_port.sv",
    "rtl/pcd_dispatch.sv",
    "rtl/pcd_ingress_xbar.sv",
    "rtl/pcd_egress_xbar.sv",
    "rtl/pcd_egress_stage.sv",
    "rtl/pcd_egress_port.sv",
    "rtl/pcd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pcd_tb",
    "files": [
      "tb/pcd_tb_pkg.sv",
      "tb/pcd_tb_links.sv",
      "tb/pcd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=columns",
      "+test=soft",
      "+test=errors",
      "+test=cap",
      "+test=config",
      "+test=reset",
      "+test=mixed",
      "+test=chase",
      "+test=spine +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/pcd_model.py",
  "macros": [
    "fakeram7_64x256",
    "pcd_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}