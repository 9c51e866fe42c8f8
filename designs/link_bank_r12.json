{
  "top": "link_bank",
  "files": [
    "build/r12/src/rtl/link_pkg.sv",
    "build/r12/src/rtl/lib/clock_buffer.sv",
    "build/r12/src/rtl/lib/clock_delay.sv",
    "build/r12/src/rtl/lib/clock_enable.sv",
    "build/r12/src/rtl/lib/clock_gate.sv",
    "build/r12/src/rtl/lib/clock_mux.sv",
    "build/r12/src/rtl/lib/sram_128x64.sv",
    "build/r12/src/rtl/lib/sram_256x256.sv",
    "build/r12/src/rtl/lane/lane.sv",
    "build/r12/src/rtl/lane/lane_aligner.sv",
    "build/r12/src/rtl/lane/lane_descrambler.sv",
    "build/r12/src/rtl/lane/lane_deskew.sv",
    "build/r12/src/rtl/lane/lane_gearbox.sv",
    "build/r12/src/rtl/lane/lane_rx_crc.sv",
    "build/r12/src/rtl/lane/lane_scrambler.sv",
    "build/r12/src/rtl/lane/lane_tx_crc.sv",
    "build/r12/src/rtl/top/bank_store.sv",
    "build/r12/src/rtl/top/bank_store_group.sv",
    "build/r12/src/rtl/top/clock_reset.sv",
    "build/r12/src/rtl/top/command_decoder.sv",
    "build/r12/src/rtl/top/frame_receiver.sv",
    "build/r12/src/rtl/top/link_bank.sv",
    "build/r12/src/rtl/top/replay_ring.sv",
    "build/r12/src/rtl/top/response_builder.sv",
    "build/r12/src/rtl/top/scheduler.sv",
    "build/r12/src/rtl/top/scheduler_allocate.sv",
    "build/r12/src/rtl/top/scheduler_bank.sv",
    "build/r12/src/rtl/top/scheduler_group.sv",
    "build/r12/src/rtl/top/scheduler_precede.sv",
    "build/r12/src/rtl/top/scheduler_refresh.sv",
    "build/r12/src/rtl/top/scheduler_staging.sv",
    "build/r12/src/rtl/top/tx_retime.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ln",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_ln_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fr_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_q_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "link_bank_tb",
    "files": [
      "build/r12/src/model/link_bank_model.sv",
      "build/r12/src/tb/link_bank_lanes.sv",
      "build/r12/src/tb/link_bank_host.sv",
      "build/r12/src/tb/link_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +then=yield",
      "+test=latency",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=replay",
      "+test=replay +seed=2",
      "+test=errors",
      "+test=errors +seed=2 +then=due_order +due_pad=1",
      "+test=config +then=due_order +due_pad=0",
      "+test=ordering",
      "+test=ordering +seed=2",
      "+test=due"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r12/src/model/link_bank_model.sv",
  "macros": [
    {
      "name": "fakeram7_256x256",
      "model": "build/r12/src/tb/models/fakeram7_256x256.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "build/r12/src/tb/models/fakeram7_128x64.sv"
    },
    {
      "name": "lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/link_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_latency_max_ps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
