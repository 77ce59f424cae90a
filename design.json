{
  "top": "relay",
  "files": [
    "rtl/relay_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_capture.sv",
    "rtl/os_aligner.sv",
    "rtl/rx_fifo.sv",
    "rtl/ts_parser.sv",
    "rtl/deskew_fifo.sv",
    "rtl/lane_ctl.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_drive.sv",
    "rtl/lane.sv",
    "rtl/log_ram.sv",
    "rtl/exch_log.sv",
    "rtl/cfg_decoder.sv",
    "rtl/switch_seq.sv",
    "rtl/deskew_ctl.sv",
    "rtl/fec_port.sv",
    "rtl/relay_path.sv",
    "rtl/relay.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "rx_clk4",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "rx_clk5",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "rx_clk6",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "rx_clk7",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "tx_clk0",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "tx_clk1",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "tx_clk2",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "tx_clk3",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "tx_clk4",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "tx_clk5",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "tx_clk6",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "tx_clk7",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "relay_tb",
    "files": [
      "tb/relay_model.sv",
      "tb/relay_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_fec",
      "+test=training",
      "+test=config",
      "+test=switch_ndr",
      "+test=switch_hdr",
      "+test=resets",
      "+test=errors",
      "+test=skew_fec",
      "+test=skew_transparent",
      "+test=fec_realign",
      "+test=leave_fec_backlog"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/relay_model.sv",
  "macros": [
    "fakeram_256x64",
    "lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/relay/config.mk",
    "sdc": [
      "constraints/relay_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
