{
  "top": "dewberry",
  "files": [
    "rtl/dwb_clock_gate.sv",
    "rtl/dwb_reset_sync.sv",
    "rtl/dwb_reset_copy.sv",
    "rtl/dwb_sram_256x64.sv",
    "rtl/dwb_sram_64x64.sv",
    "rtl/dwb_sram_256x32.sv",
    "rtl/dwb_phase_table.sv",
    "rtl/dwb_rotator.sv",
    "rtl/dwb_weight.sv",
    "rtl/dwb_correlator.sv",
    "rtl/dwb_estimate_update.sv",
    "rtl/dwb_estimate_hold.sv",
    "rtl/dwb_estimate_store.sv",
    "rtl/dwb_lane.sv",
    "rtl/dwb_packer.sv",
    "rtl/dwb_sample_buffer.sv",
    "rtl/dwb_combiner.sv",
    "rtl/dwb_sequencer.sv",
    "rtl/dwb_egress.sv",
    "rtl/dwb_regs.sv",
    "rtl/dewberry.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.25,
      "target_ns": 7.25
    },
    {
      "port": "axil_clk",
      "period_ns": 14.5,
      "target_ns": 14.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dewberry_tb",
    "files": [
      "tb/dewberry_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=configs +seed=1",
      "+test=seg256",
      "+test=framing",
      "+test=powers",
      "+test=stall +seed=2",
      "+test=idle",
      "+test=registers",
      "+test=reset_core +seed=3",
      "+test=reset_axil",
      "+test=reset_min",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dewberry_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dewberry_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": 1088
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
