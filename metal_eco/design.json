{
  "top": "crux_ebc",
  "files": [
    "build/crux_ebc_4lane_eco1/src/rtl/crux_ebc_pkg.sv",
    "build/crux_ebc_4lane_eco1/src/rtl/ebc_*.sv",
    "build/crux_ebc_4lane_eco1/src/rtl/crux_ebc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "crux_ebc_tb",
    "files": [
      "build/crux_ebc_4lane_eco1/src/tb/crux_ebc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=natural",
      "+test=dense",
      "+test=directed",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=frame_error",
      "+test=queues",
      "+test=shift",
      "+test=bytes_out"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/crux_ebc_4lane_eco1/src/model/ebc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/crux_ebc_4lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
