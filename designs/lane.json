{
  "top": "lane",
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
    "rtl/lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "rx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "tx_clk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "relay_tb",
    "files": [
      "rtl/log_ram.sv",
      "rtl/exch_log.sv",
      "rtl/cfg_decoder.sv",
      "rtl/switch_seq.sv",
      "rtl/deskew_ctl.sv",
      "rtl/fec_port.sv",
      "rtl/relay_path.sv",
      "rtl/relay.sv",
      "tb/relay_model.sv",
      "tb/relay_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
