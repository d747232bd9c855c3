{
  "top": "snoop_slice",
  "files": [
    "rtl/snoop_pkg.sv",
    "rtl/common/snoop_clock_gate.sv",
    "rtl/common/snoop_sram_1p_128x64.sv",
    "rtl/slice/snoop_secded_encode.sv",
    "rtl/slice/snoop_secded_decode.sv",
    "rtl/slice/snoop_probe_queue.sv",
    "rtl/slice/snoop_tag_pipe.sv",
    "rtl/slice/snoop_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.2412, "target_ns": 1.2412}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "snoop_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/common/snoop_reset_sync.sv",
      "rtl/common/snoop_sync.sv",
      "rtl/common/snoop_rf_64x64.sv",
      "rtl/common/snoop_rf_128x64.sv",
      "rtl/top/snoop_bus_station.sv",
      "rtl/top/snoop_lane_register.sv",
      "rtl/top/snoop_intake.sv",
      "rtl/top/snoop_xlate_copy.sv",
      "rtl/top/snoop_pending_table.sv",
      "rtl/top/snoop_reconcile.sv",
      "rtl/top/snoop_steer.sv",
      "rtl/top/snoop_response.sv",
      "rtl/top/snoop_rob.sv",
      "rtl/top/snoop_regs.sv",
      "rtl/top/snoop_ahb_slave.sv",
      "rtl/top/snoop_top.sv",
      "tb/snoop_ref_pkg.sv",
      "tb/snoop_tb.sv"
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
      "+test=change_1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/snoop_ref_pkg.sv",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/snoop_slice/setup.tcl", "sdc": ["constraints/snoop_slice.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
