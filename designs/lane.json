{
  "top": "lane",
  "files": [
    "rtl/link_pkg.sv",
    "rtl/lane/lane.sv",
    "rtl/lane/lane_aligner.sv",
    "rtl/lane/lane_descrambler.sv",
    "rtl/lane/lane_deskew.sv",
    "rtl/lane/lane_gearbox.sv",
    "rtl/lane/lane_rx_crc.sv",
    "rtl/lane/lane_scrambler.sv",
    "rtl/lane/lane_tx_crc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ln",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fr",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_ln_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "link_bank_tb",
    "files": [
      "rtl/lib/clock_buffer.sv",
      "rtl/lib/clock_delay.sv",
      "rtl/lib/clock_enable.sv",
      "rtl/lib/clock_gate.sv",
      "rtl/lib/clock_mux.sv",
      "rtl/lib/sram_128x64.sv",
      "rtl/lib/sram_256x256.sv",
      "rtl/top/bank_store.sv",
      "rtl/top/bank_store_group.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/command_decoder.sv",
      "rtl/top/frame_receiver.sv",
      "rtl/top/link_bank.sv",
      "rtl/top/replay_ring.sv",
      "rtl/top/response_builder.sv",
      "rtl/top/scheduler.sv",
      "rtl/top/scheduler_allocate.sv",
      "rtl/top/scheduler_bank.sv",
      "rtl/top/scheduler_group.sv",
      "rtl/top/scheduler_precede.sv",
      "rtl/top/scheduler_refresh.sv",
      "rtl/top/scheduler_staging.sv",
      "rtl/top/tx_retime.sv",
      "model/link_bank_model.sv",
      "tb/link_bank_lanes.sv",
      "tb/link_bank_host.sv",
      "tb/link_bank_tb.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram7_128x64.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
