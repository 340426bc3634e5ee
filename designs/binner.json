{
  "top": "binner",
  "files": [
    "rtl/binner_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/bank_ram.sv",
    "rtl/bin_packet_queue.sv",
    "rtl/bin_tester.sv",
    "rtl/bin_bank_queue.sv",
    "rtl/bin_bank.sv",
    "rtl/bin_coder.sv",
    "rtl/bin_record_coder.sv",
    "rtl/bin_record_queue.sv",
    "rtl/bin_merge.sv",
    "rtl/bin_partition.sv",
    "rtl/ram_64x128.sv",
    "rtl/setup_fifo.sv",
    "rtl/setup_pipeline.sv",
    "rtl/setup_output.sv",
    "rtl/setup_partition.sv",
    "rtl/ring_core_access.sv",
    "rtl/ring_node.sv",
    "rtl/top_reset.sv",
    "rtl/top_broadcast.sv",
    "rtl/top_record_queue.sv",
    "rtl/top_merge.sv",
    "rtl/top_header.sv",
    "rtl/top_beat_slice.sv",
    "rtl/top_packer.sv",
    "rtl/top_axi_master.sv",
    "rtl/top_registers.sv",
    "rtl/binner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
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
    "top": "binner_tb",
    "files": [
      "macros/sram_1r1w_128x64_mask.v",
      "macros/sram_1r1w_64x64.v",
      "macros/sram_1r1w_64x64_wide.v",
      "tb/bench_pkg.sv",
      "tb/triangle_source.sv",
      "tb/axi_slave.sv",
      "tb/scoreboard.sv",
      "tb/command_processor.sv",
      "tb/ring_controller.sv",
      "tb/protocol_checker.sv",
      "tb/binner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=directed_cw",
      "+test=fullscreen",
      "+test=random",
      "+test=short_batches",
      "+test=backpressure",
      "+test=errors",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/binner_model.py",
  "macros": [
    "sram_1r1w_64x64_wide",
    "sram_1r1w_64x64",
    "sram_1r1w_128x64_mask",
    "setup_partition",
    "bin_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/binner.sdc"
    ]
  },
  "goal": {
    "figure": "triangles_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
