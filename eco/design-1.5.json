{
  "top": "sitar_ord",
  "files": [
    "build/eco-1.5/src/rtl/ord_pkg.sv",
    "build/eco-1.5/src/rtl/ord_sync2.sv",
    "build/eco-1.5/src/rtl/ord_rst_sync.sv",
    "build/eco-1.5/src/rtl/ord_icg.sv",
    "build/eco-1.5/src/rtl/ord_closure.sv",
    "build/eco-1.5/src/rtl/ord_credit.sv",
    "build/eco-1.5/src/rtl/ord_xfifo.sv",
    "build/eco-1.5/src/rtl/ord_link_port.sv",
    "build/eco-1.5/src/rtl/ord_link.sv",
    "build/eco-1.5/src/rtl/ord_window_copy.sv",
    "build/eco-1.5/src/rtl/ord_decode.sv",
    "build/eco-1.5/src/rtl/ord_token_tag.sv",
    "build/eco-1.5/src/rtl/ord_wait_queue.sv",
    "build/eco-1.5/src/rtl/ord_fabric_out.sv",
    "build/eco-1.5/src/rtl/ord_core_pipe.sv",
    "build/eco-1.5/src/rtl/ord_port.sv",
    "build/eco-1.5/src/rtl/ord_apb_bridge.sv",
    "build/eco-1.5/src/rtl/ord_regs.sv",
    "build/eco-1.5/src/rtl/ord_skid.sv",
    "build/eco-1.5/src/rtl/ord_rr_arbiter.sv",
    "build/eco-1.5/src/rtl/ord_xbar.sv",
    "build/eco-1.5/src/rtl/ord_sram_128x64.sv",
    "build/eco-1.5/src/rtl/ord_posted_queue.sv",
    "build/eco-1.5/src/rtl/ord_scoreboard.sv",
    "build/eco-1.5/src/rtl/sitar_ord.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "lclk0",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lclk1",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lclk2",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lclk3",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "pclk",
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
      "port": "lrst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sitar_ord_tb",
    "files": [
      "build/eco-1.5/src/model/ord_ref_pkg.sv",
      "build/eco-1.5/src/tb/ord_tb_pkg.sv",
      "build/eco-1.5/src/tb/sitar_ord_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +link_period_ns=0.9997",
      "+test=reset_link +link_period_ns=0.9997",
      "+test=reset_core +link_period_ns=0.9997",
      "+test=reset_apb +link_period_ns=0.9997",
      "+test=routing +link_period_ns=0.9997",
      "+test=queues +link_period_ns=0.9997",
      "+test=credits +link_period_ns=0.9997",
      "+test=parity +link_period_ns=0.9997",
      "+test=protocol +link_period_ns=0.9997",
      "+test=registers +link_period_ns=0.9997",
      "+test=lane_hold +link_period_ns=0.9997",
      "+test=random +seed=1 +link_period_ns=0.9997"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco-1.5/src/model/ord_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "ord_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sitar_ord_grade_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
