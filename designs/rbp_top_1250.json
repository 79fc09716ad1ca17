{
  "top": "rbp_top",
  "files": [
    "rtl/rbp_pkg.sv",
    "rtl/common/*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
  "macros": [
    {
      "name": "rbp_port",
      "model": "rtl/port/rbp_port.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "sim/macros/fakeregfile_64x64.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "sim/macros/fakeram7_64x256.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "sim/macros/fakeram7_128x64.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "sim/macros/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "sim/macros/fakeram7_256x32.sv"
    }
  ],
  "bench": {
    "top": "tb_rbp_top",
    "files": [
      "tb/rbp_tb_pkg.sv",
      "tb/clock_source.sv",
      "tb/link_model.sv",
      "tb/mesh_model.sv",
      "tb/ring_controller.sv",
      "tb/tb_rbp_top.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=shared_queue",
      "+test=snoops",
      "+test=releases",
      "+test=ring",
      "+test=rx_reset",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=order",
      "+test=snoop_flood"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference/rbp_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/rbp_top.mk",
    "sdc": [
      "constraints/rbp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
