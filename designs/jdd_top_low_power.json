{
  "top": "jdd_top",
  "files": [
    "build/low_power/src/rtl/clock_gate.sv",
    "build/low_power/src/rtl/synchronizer.sv",
    "build/low_power/src/rtl/reset_synchronizer.sv",
    "build/low_power/src/rtl/sram_256x128.sv",
    "build/low_power/src/rtl/jdd_tile.sv",
    "build/low_power/src/rtl/input_packer.sv",
    "build/low_power/src/rtl/activation_buffer.sv",
    "build/low_power/src/rtl/weight_memory.sv",
    "build/low_power/src/rtl/window_shuffle.sv",
    "build/low_power/src/rtl/tile_reduction.sv",
    "build/low_power/src/rtl/requantizer.sv",
    "build/low_power/src/rtl/layer_sequencer.sv",
    "build/low_power/src/rtl/output_streamer.sv",
    "build/low_power/src/rtl/register_file.sv",
    "build/low_power/src/rtl/apb_bridge.sv",
    "build/low_power/src/rtl/pass_through.sv",
    "build/low_power/src/rtl/bank_select.sv",
    "build/low_power/src/rtl/jdd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jdd_top_tb",
    "files": [
      "build/low_power/src/tb/jdd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls,run_enable +seed=2",
      "+test=end_of_stream,reset_apb,reset_core +seed=3",
      "+test=reset_both,tile_boundary +seed=4",
      "+test=apb,parameters,black_level,pass_through,first_access +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jdd_model.py",
  "macros": [
    "fakeram_256x128",
    "jdd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jdd_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_quad",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Compiling for Reconfigurable Computing: A Survey"
    ]
  }
}
