{
  "top": "ord_port",
  "files": [
    "rtl/ord_pkg.sv",
    "rtl/ord_sync2.sv",
    "rtl/ord_rst_sync.sv",
    "rtl/ord_icg.sv",
    "rtl/ord_closure.sv",
    "rtl/ord_credit.sv",
    "rtl/ord_xfifo.sv",
    "rtl/ord_link_port.sv",
    "rtl/ord_link.sv",
    "rtl/ord_window_copy.sv",
    "rtl/ord_decode.sv",
    "rtl/ord_token_tag.sv",
    "rtl/ord_wait_queue.sv",
    "rtl/ord_fabric_out.sv",
    "rtl/ord_core_pipe.sv",
    "rtl/ord_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lclk", "period_ns": 0.9997, "target_ns": 0.9997}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lrst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sitar_ord_tb",
    "files": [
      "rtl/ord_apb_bridge.sv",
      "rtl/ord_regs.sv",
      "rtl/ord_skid.sv",
      "rtl/ord_rr_arbiter.sv",
      "rtl/ord_xbar.sv",
      "rtl/ord_sram_128x64.sv",
      "rtl/ord_posted_queue.sv",
      "rtl/ord_scoreboard.sv",
      "rtl/sitar_ord.sv",
      "model/ord_ref_pkg.sv",
      "tb/ord_tb_pkg.sv",
      "tb/sitar_ord_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=reset_link",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=routing",
      "+test=queues",
      "+test=credits",
      "+test=parity",
      "+test=protocol",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ord_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/ord_port_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
