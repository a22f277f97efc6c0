{
  "top": "xbs",
  "files": [
    "rtl/xbs_clock_gate.sv",
    "rtl/xbs_sram.sv",
    "rtl/xbs_reset_sync.sv",
    "rtl/xbs_clock_mux.sv",
    "rtl/xbs_test_buffer.sv",
    "rtl/xbs_sram_collar.sv",
    "rtl/xbs_bist.sv",
    "rtl/xbs_axi_front.sv",
    "rtl/xbs_csr.sv",
    "rtl/xbs_round_robin.sv",
    "rtl/xbs_max_key_filter.sv",
    "rtl/xbs_count_ones.sv",
    "rtl/xbs_starvation_guard.sv",
    "rtl/xbs_subscheduler.sv",
    "rtl/xbs_slot_timer.sv",
    "rtl/xbs_weight_matrix.sv",
    "rtl/xbs_lane.sv",
    "rtl/xbs_commit.sv",
    "rtl/xbs_sched.sv",
    "rtl/xbs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "reg_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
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
    "top": "xbs_tb",
    "files": [
      "tb/xbs_model.sv",
      "tb/fakeram_32x46.sv",
      "tb/xbs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=one_cell",
      "+test=ignored_window",
      "+test=starvation",
      "+test=ties",
      "+test=starved_voq",
      "+test=unbalanced",
      "+test=core_reset",
      "+test=bist_pass",
      "+test=bist_fail +sram_fault_port=5 +sram_fault_addr=7 +sram_fault_bit=3 +sram_fault_value=1",
      "+test=bist_faults +sram_fault_mask=bfffffff +sram_fault_addr=20 +sram_fault_bit=2 +sram_fault_value=0 +sram_disturb_port=30 +sram_disturb_addr=9 +sram_disturb_bit=40",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/xbs_model.sv",
  "macros": [
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_matchings_per_slot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
