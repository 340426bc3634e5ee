{
  "top": "binner",
  "files": [
    "build/eco/rtl/binner_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/synchronizer.sv",
    "build/eco/rtl/bank_ram.sv",
    "build/eco/rtl/bin_packet_queue.sv",
    "build/eco/rtl/bin_tester.sv",
    "build/eco/rtl/bin_bank_queue.sv",
    "build/eco/rtl/bin_bank.sv",
    "build/eco/rtl/bin_coder.sv",
    "build/eco/rtl/bin_record_coder.sv",
    "build/eco/rtl/bin_record_queue.sv",
    "build/eco/rtl/bin_merge.sv",
    "build/eco/rtl/bin_partition.sv",
    "build/eco/rtl/ram_64x128.sv",
    "build/eco/rtl/setup_fifo.sv",
    "build/eco/rtl/setup_pipeline.sv",
    "build/eco/rtl/setup_output.sv",
    "build/eco/rtl/setup_partition.sv",
    "build/eco/rtl/ring_core_access.sv",
    "build/eco/rtl/ring_node.sv",
    "build/eco/rtl/top_reset.sv",
    "build/eco/rtl/top_broadcast.sv",
    "build/eco/rtl/top_record_queue.sv",
    "build/eco/rtl/top_merge.sv",
    "build/eco/rtl/top_header.sv",
    "build/eco/rtl/top_beat_slice.sv",
    "build/eco/rtl/top_packer.sv",
    "build/eco/rtl/top_axi_master.sv",
    "build/eco/rtl/top_registers.sv",
    "build/eco/rtl/binner.sv"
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
      "build/eco/tb/bench_pkg.sv",
      "build/eco/tb/triangle_source.sv",
      "build/eco/tb/axi_slave.sv",
      "build/eco/tb/scoreboard.sv",
      "build/eco/tb/command_processor.sv",
      "build/eco/tb/ring_controller.sv",
      "build/eco/tb/protocol_checker.sv",
      "build/eco/tb/binner_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed +then=cull_front",
      "+test=directed_cw +then=cull_front_cw +first=power_up +verilator+rand+reset+2 +verilator+seed+11",
      "+test=fullscreen +first=power_up +verilator+rand+reset+2 +verilator+seed+12",
      "+test=random",
      "+test=short_batches +then=ring_change",
      "+test=backpressure",
      "+test=errors +first=power_up +verilator+rand+reset+2 +verilator+seed+21",
      "+test=ring +then=control",
      "+test=reset_core +then=drain",
      "+test=reset_ring +first=power_up +verilator+rand+reset+2 +verilator+seed+23",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/model/binner_model.py",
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
