{
  "top": "zsd_slice",
  "files": [
    "build/zsd_slice_eco/source/rtl/zsd_slice.sv",
    "build/zsd_slice_eco/source/rtl/zsd_slice_input.sv",
    "build/zsd_slice_eco/source/rtl/zsd_zero_detect.sv",
    "build/zsd_slice_eco/source/rtl/zsd_prefix_sum.sv",
    "build/zsd_slice_eco/source/rtl/zsd_compact.sv",
    "build/zsd_slice_eco/source/rtl/zsd_staging.sv",
    "build/zsd_slice_eco/source/rtl/zsd_slot_table.sv",
    "build/zsd_slice_eco/source/rtl/zsd_oldest_select.sv",
    "build/zsd_slice_eco/source/rtl/zsd_claim_queue.sv",
    "build/zsd_slice_eco/source/rtl/zsd_bank_arbiter.sv",
    "build/zsd_slice_eco/source/rtl/zsd_steal_arbiter.sv",
    "build/zsd_slice_eco/source/rtl/zsd_lane.sv",
    "build/zsd_slice_eco/source/rtl/zsd_done_report.sv",
    "build/zsd_slice_eco/source/rtl/zsd_slice_config.sv",
    "build/zsd_slice_eco/source/rtl/zsd_entry_bank.sv",
    "build/zsd_slice_eco/source/rtl/zsd_weight_bank.sv",
    "build/zsd_slice_eco/source/rtl/zsd_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/zsd_slice_eco/source/rtl/stonefish_zsd.sv",
      "build/zsd_slice_eco/source/rtl/zsd_ahb_regs.sv",
      "build/zsd_slice_eco/source/rtl/zsd_core_status.sv",
      "build/zsd_slice_eco/source/rtl/zsd_deal_buffer.sv",
      "build/zsd_slice_eco/source/rtl/zsd_deal_entry.sv",
      "build/zsd_slice_eco/source/rtl/zsd_dealer.sv",
      "build/zsd_slice_eco/source/rtl/zsd_egress.sv",
      "build/zsd_slice_eco/source/rtl/zsd_ingress.sv",
      "build/zsd_slice_eco/source/rtl/zsd_reset_sync.sv",
      "build/zsd_slice_eco/source/rtl/zsd_sync.sv",
      "build/zsd_slice_eco/source/rtl/zsd_weight_pipe.sv",
      "build/zsd_slice_eco/source/tb/zsd_tb_pkg.sv",
      "build/zsd_slice_eco/source/tb/stonefish_zsd_tb.sv"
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
      "+test=weight_load",
      "+test=threshold",
      "+test=threshold_traffic"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/zsd_slice_eco/source/model/zsd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zsd_slice_1250/config.mk",
    "sdc": [
      "constraints/zsd_slice_1250_func.sdc"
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
