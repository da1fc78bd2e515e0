{
  "top": "zsd_slice",
  "files": [
    "rtl/zsd_slice.sv",
    "rtl/zsd_slice_input.sv",
    "rtl/zsd_zero_detect.sv",
    "rtl/zsd_prefix_sum.sv",
    "rtl/zsd_compact.sv",
    "rtl/zsd_staging.sv",
    "rtl/zsd_slot_table.sv",
    "rtl/zsd_oldest_select.sv",
    "rtl/zsd_claim_queue.sv",
    "rtl/zsd_bank_arbiter.sv",
    "rtl/zsd_steal_arbiter.sv",
    "rtl/zsd_lane.sv",
    "rtl/zsd_done_report.sv",
    "rtl/zsd_slice_config.sv",
    "rtl/zsd_entry_bank.sv",
    "rtl/zsd_weight_bank.sv",
    "rtl/zsd_clock_gate.sv"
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
    "sync": true
  },
  "bench": {
    "top": "stonefish_zsd_tb",
    "files": [
      "rtl/stonefish_zsd.sv",
      "rtl/zsd_ahb_regs.sv",
      "rtl/zsd_core_status.sv",
      "rtl/zsd_deal_buffer.sv",
      "rtl/zsd_deal_entry.sv",
      "rtl/zsd_dealer.sv",
      "rtl/zsd_egress.sv",
      "rtl/zsd_ingress.sv",
      "rtl/zsd_reset_sync.sv",
      "rtl/zsd_sync.sv",
      "rtl/zsd_weight_pipe.sv",
      "tb/zsd_tb_pkg.sv",
      "tb/stonefish_zsd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=regs",
      "+test=steal",
      "+test=zeros",
      "+test=done_burst",
      "+test=ring_full",
      "+test=weight_load"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/zsd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zsd_slice/config.mk",
    "sdc": [
      "constraints/zsd_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
