{
  "top": "bilene_bsr",
  "files": [
    "rtl/bilene_bsr.v",
    "rtl/bsr_clock_gate.v",
    "rtl/bsr_config.v",
    "rtl/bsr_context.v",
    "rtl/bsr_descriptors.v",
    "rtl/bsr_dispatch.v",
    "rtl/bsr_egress.v",
    "rtl/bsr_egress_fifo.v",
    "rtl/bsr_engine.v",
    "rtl/bsr_engine_packer.v",
    "rtl/bsr_engine_parser.v",
    "rtl/bsr_ingress.v",
    "rtl/bsr_mover.v",
    "rtl/bsr_mover_align.v",
    "rtl/bsr_mover_detect.v",
    "rtl/bsr_mover_insert.v",
    "rtl/bsr_mover_issue.v",
    "rtl/bsr_mover_packer.v",
    "rtl/bsr_mover_release.v",
    "rtl/bsr_payload_banks.v",
    "rtl/bsr_payload_buffers.v",
    "rtl/bsr_regfile_64x64.v",
    "rtl/bsr_reset_sync.v",
    "rtl/bsr_sequencer.v",
    "rtl/bsr_sram_256x64.v",
    "rtl/bsr_sram_32x46.v",
    "rtl/bsr_sram_64x256.v",
    "rtl/bsr_sram_64x28.v",
    "rtl/bsr_sync.v",
    "rtl/bsr_syntax_sequencer.v"
  ],
  "inc": [],
  "defines": [
    "BSR_V2"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_egress",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_egress_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bilene_bsr_tb",
    "files": [
      "tb/bilene_bsr_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=interleave +ready_percent=70 +seed=3",
      "+test=layout_change +ready_percent=85 +seed=4",
      "+test=egress_stall +stall_first=0 +stall_after=500 +stall_cycles=80000 +stall_count=2 +ready_percent=70 +seed=5",
      "+test=missing +ready_percent=90 +seed=6",
      "+test=alf_aps +ready_percent=80 +seed=7",
      "+test=big_slices +figure=big_slice_bytes_per_cycle +figure_floor=12.0",
      "+test=core_reset +case=resets +reset3=5,0,0 +reset4=7,0,0,1 +seed=8",
      "+test=egress_reset +case=resets +reset3=0,6,0,2 +reset4=0,9,1 +ready_percent=80 +seed=9",
      "+test=both_resets +case=resets +reset3=0,4,0,3 +reset4=0,4,1,3 +seed=10",
      "+test=malformed +case=malformed_three_engines +ready_percent=60 +seed=11",
      "+test=awaited +window_barrier=2 +window_limit=450"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
