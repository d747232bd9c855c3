{
  "top": "snoop_slice",
  "files": [
    "build/eco/src/rtl/snoop_pkg.sv",
    "build/eco/src/rtl/common/snoop_clock_gate.sv",
    "build/eco/src/rtl/common/snoop_sram_1p_128x64.sv",
    "build/eco/src/rtl/slice/snoop_secded_encode.sv",
    "build/eco/src/rtl/slice/snoop_secded_decode.sv",
    "build/eco/src/rtl/slice/snoop_probe_queue.sv",
    "build/eco/src/rtl/slice/snoop_tag_pipe.sv",
    "build/eco/src/rtl/slice/snoop_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "snoop_tb",
    "instance": "dut.u_slice0",
    "files": [
      "build/eco/src/rtl/common/snoop_reset_sync.sv",
      "build/eco/src/rtl/common/snoop_sync.sv",
      "build/eco/src/rtl/common/snoop_rf_64x64.sv",
      "build/eco/src/rtl/common/snoop_rf_128x64.sv",
      "build/eco/src/rtl/top/snoop_bus_station.sv",
      "build/eco/src/rtl/top/snoop_intake.sv",
      "build/eco/src/rtl/top/snoop_xlate_copy.sv",
      "build/eco/src/rtl/top/snoop_pending_table.sv",
      "build/eco/src/rtl/top/snoop_reconcile.sv",
      "build/eco/src/rtl/top/snoop_steer.sv",
      "build/eco/src/rtl/top/snoop_response.sv",
      "build/eco/src/rtl/top/snoop_rob.sv",
      "build/eco/src/rtl/top/snoop_regs.sv",
      "build/eco/src/rtl/top/snoop_ahb_slave.sv",
      "build/eco/src/rtl/top/snoop_top.sv",
      "build/eco/src/tb/snoop_ref_pkg.sv",
      "build/eco/src/tb/snoop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=spread",
      "+test=shared",
      "+test=latency",
      "+test=collide",
      "+test=ecc",
      "+test=backpressure",
      "+test=credits",
      "+test=reject",
      "+test=link_reset",
      "+test=ahb_reset",
      "+test=random +seed=1",
      "+test=change_1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/snoop_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/snoop_slice/setup.tcl",
    "sdc": [
      "constraints/snoop_slice.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
