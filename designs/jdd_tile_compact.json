{
  "top": "jdd_tile",
  "files": [
    "build/compact/src/rtl/clock_gate.sv",
    "build/compact/src/rtl/jdd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": null,
  "bench": {
    "top": "jdd_top_tb",
    "files": [
      "build/compact/src/rtl/synchronizer.sv",
      "build/compact/src/rtl/reset_synchronizer.sv",
      "build/compact/src/rtl/sram_256x128.sv",
      "build/compact/src/rtl/input_packer.sv",
      "build/compact/src/rtl/activation_buffer.sv",
      "build/compact/src/rtl/weight_memory.sv",
      "build/compact/src/rtl/window_shuffle.sv",
      "build/compact/src/rtl/tile_reduction.sv",
      "build/compact/src/rtl/requantizer.sv",
      "build/compact/src/rtl/layer_sequencer.sv",
      "build/compact/src/rtl/output_streamer.sv",
      "build/compact/src/rtl/register_file.sv",
      "build/compact/src/rtl/apb_bridge.sv",
      "build/compact/src/rtl/pass_through.sv",
      "build/compact/src/rtl/bank_select.sv",
      "build/compact/src/rtl/jdd_top.sv",
      "build/compact/src/tb/jdd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_g0_l0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jdd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jdd_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Compiling for Reconfigurable Computing: A Survey"
    ]
  }
}
