{
  "top": "tayra_cdu",
  "files": [
    "rtl/cdu_reset_sync.v",
    "rtl/cdu_sync.v",
    "rtl/cdu_clock_gate.v",
    "rtl/cdu_sram_1p.v",
    "rtl/cdu_sram_2p.v",
    "rtl/cdu_tap.v",
    "rtl/cdu_mbist.v",
    "rtl/cdu_apb.v",
    "rtl/cdu_regs.v",
    "rtl/cdu_pose_in.v",
    "rtl/cdu_cordic.v",
    "rtl/cdu_fk.v",
    "rtl/cdu_caps_in.v",
    "rtl/cdu_caps_store.v",
    "rtl/cdu_traverse.v",
    "rtl/cdu_tree_store.v",
    "rtl/cdu_xform_store.v",
    "rtl/cdu_xform.v",
    "rtl/cdu_lane.v",
    "rtl/cdu_reduce.v",
    "rtl/cdu_result.v",
    "rtl/tayra_cdu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tayra_cdu_tb",
    "files": [
      "tb/tayra_cdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=random_long +seed=11",
      "+test=frames +seed=3",
      "+test=margins,stall +seed=4",
      "+test=flow,pose_drop +seed=5",
      "+test=geometry +seed=6",
      "+test=apb +seed=7",
      "+test=resets +seed=8",
      "+test=crossing,reset_cut +seed=9",
      "+test=tap,bist_cut +seed=10",
      "+test=trst +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tayra_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
