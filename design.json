{
  "top": "marimba_htll",
  "files": [
    "rtl/htll_pkg.sv",
    "rtl/htll_clock_gate.sv",
    "rtl/htll_crc32_lanes.sv",
    "rtl/htll_nop_builder.sv",
    "rtl/htll_registers.sv",
    "rtl/htll_reinit.sv",
    "rtl/htll_reset_sync.sv",
    "rtl/htll_retry_buffer.sv",
    "rtl/htll_ring_node.sv",
    "rtl/htll_rx_buffers.sv",
    "rtl/htll_rx_checker.sv",
    "rtl/htll_rx_commands.sv",
    "rtl/htll_rx_store.sv",
    "rtl/htll_sram_128x64_2p.sv",
    "rtl/htll_sram_256x32.sv",
    "rtl/htll_sram_256x64.sv",
    "rtl/htll_sync.sv",
    "rtl/htll_tx_arbiter.sv",
    "rtl/htll_tx_channel.sv",
    "rtl/htll_tx_framer.sv",
    "rtl/marimba_htll.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marimba_htll_tb",
    "files": [
      "tb/htll_tb_pkg.sv",
      "tb/htll_reference.sv",
      "tb/htll_hub_model.sv",
      "tb/marimba_htll_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=crc_errors",
      "+test=wrap",
      "+test=retry_room",
      "+test=core_reset",
      "+test=ring",
      "+test=park",
      "+test=deadlock",
      "+test=retrain_credits",
      "+test=random +seed=5",
      "+test=init_order",
      "+test=park_retrain"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/htll_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RapidIO: An Embedded System Component Network Architecture"
    ]
  }
}