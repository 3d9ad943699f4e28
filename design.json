{
  "top": "guillemot_rpe",
  "files": [
    "rtl/rpe_sync.sv",
    "rtl/rpe_clock_gate.sv",
    "rtl/rpe_fmap_bank.sv",
    "rtl/rpe_weight_bank.sv",
    "rtl/rpe_grid_buffer.sv",
    "rtl/rpe_pyramid_buffer.sv",
    "rtl/rpe_heat_buffer.sv",
    "rtl/rpe_cdc_fifo.sv",
    "rtl/rpe_ring_node.sv",
    "rtl/rpe_registers.sv",
    "rtl/rpe_pyramid.sv",
    "rtl/rpe_window.sv",
    "rtl/rpe_sequencer.sv",
    "rtl/rpe_mac_array.sv",
    "rtl/rpe_requant.sv",
    "rtl/rpe_heatmap.sv",
    "rtl/rpe_nms.sv",
    "rtl/guillemot_rpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "guillemot_rpe_tb",
    "files": [
      "tb/guillemot_rpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=small +seed=1",
      "+test=tiny_empty +seed=2",
      "+test=ring +seed=3",
      "+test=guard +seed=4",
      "+test=core_reset +seed=5",
      "+test=core_reset +seed=11",
      "+test=ring_reset +seed=6",
      "+test=ring_reset +seed=10",
      "+test=stream +seed=8",
      "+test=min_reset +seed=7",
      "+test=min_reset +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rpe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_utilization_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fixed and Floating point VHDL FAQ"
    ]
  }
}
