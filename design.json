{
  "top": "smr",
  "files": [
    "rtl/smr_pkg.sv",
    "rtl/smr_sync.sv",
    "rtl/smr_clock_gate.sv",
    "rtl/smr_sram_rf64.sv",
    "rtl/smr_sram_rf128.sv",
    "rtl/smr_sram_ram256.sv",
    "rtl/smr_reset_bypass.sv",
    "rtl/smr_reset_sync.sv",
    "rtl/smr_lane.sv",
    "rtl/smr_rx_align.sv",
    "rtl/smr_rx_check.sv",
    "rtl/smr_inflight.sv",
    "rtl/smr_req_queue.sv",
    "rtl/smr_framer.sv",
    "rtl/smr_replay.sv",
    "rtl/smr_tx.sv",
    "rtl/smr_resp_queue.sv",
    "rtl/smr_regs.sv",
    "rtl/smr_ring_node.sv",
    "rtl/smr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.2497,
      "target_ns": 1.2497
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.2497,
      "target_ns": 1.2497
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.2497,
      "target_ns": 1.2497
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.2497,
      "target_ns": 1.2497
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smr_tb",
    "files": [
      "model/smr_ref.sv",
      "tb/smr_link_pkg.sv",
      "tb/smr_tb_clocks.sv",
      "tb/smr_tb_driver.sv",
      "tb/smr_tb_monitor.sv",
      "tb/smr_tb_device.sv",
      "tb/smr_tb_ring.sv",
      "tb/smr_tb_scoreboard.sv",
      "tb/smr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=slow",
      "+test=skew",
      "+test=faults",
      "+test=resets",
      "+test=offsets",
      "+test=drain",
      "+test=restart",
      "+test=mixed",
      "+test=xcheck",
      "+test=counters"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/smr_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
    "sdc": [
      "constraints/smr_func.sdc",
      "constraints/smr_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cmds_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
