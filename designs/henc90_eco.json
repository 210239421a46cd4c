{
  "top": "henc",
  "files": [
    "build/eco/src/rtl/henc_sram.sv",
    "build/eco/src/rtl/henc_clock_gate.sv",
    "build/eco/src/rtl/henc_sync.sv",
    "build/eco/src/rtl/henc_reset_sync.sv",
    "build/eco/src/rtl/henc_ahb_slave.sv",
    "build/eco/src/rtl/henc_buffer.sv",
    "build/eco/src/rtl/henc_buffer_select_stage.sv",
    "build/eco/src/rtl/henc_builder.sv",
    "build/eco/src/rtl/henc_cache.sv",
    "build/eco/src/rtl/henc_canon.sv",
    "build/eco/src/rtl/henc_control.sv",
    "build/eco/src/rtl/henc_control_counter.sv",
    "build/eco/src/rtl/henc_engine.sv",
    "build/eco/src/rtl/henc_expander.sv",
    "build/eco/src/rtl/henc_header.sv",
    "build/eco/src/rtl/henc_presence.sv",
    "build/eco/src/rtl/henc_hist.sv",
    "build/eco/src/rtl/henc_intake.sv",
    "build/eco/src/rtl/henc_merge.sv",
    "build/eco/src/rtl/henc_merge_node.sv",
    "build/eco/src/rtl/henc_packer.sv",
    "build/eco/src/rtl/henc_packer_accumulator.sv",
    "build/eco/src/rtl/henc_packer_lookup.sv",
    "build/eco/src/rtl/henc_packer_output.sv",
    "build/eco/src/rtl/henc_packer_queue.sv",
    "build/eco/src/rtl/henc_packer_reader.sv",
    "build/eco/src/rtl/henc_packer_table_select.sv",
    "build/eco/src/rtl/henc_presort.sv",
    "build/eco/src/rtl/henc_regs.sv",
    "build/eco/src/rtl/henc_scorer.sv",
    "build/eco/src/rtl/henc_sequencer.sv",
    "build/eco/src/rtl/henc_tree.sv",
    "build/eco/src/rtl/henc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "henc_tb",
    "files": [
      "build/eco/src/tb/henc_tb_pkg.sv",
      "build/eco/src/tb/henc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=11.111",
      "+test=cases +seed=2 +period_ns=11.111",
      "+test=backpressure +seed=3 +header_race +period_ns=11.111",
      "+test=short +seed=4 +period_ns=11.111",
      "+test=pages +seed=5 +period_ns=11.111",
      "+test=odd +seed=6 +period_ns=11.111",
      "+test=bus +seed=7 +period_ns=11.111",
      "+test=modes +seed=8 +period_ns=11.111",
      "+test=core_reset +seed=9 +period_ns=11.111",
      "+test=bus_reset +seed=10 +period_ns=11.111",
      "+test=both_reset +seed=11 +period_ns=11.111",
      "+test=random_start +seed=12 +verilator+rand+reset+2 +verilator+seed+12 +period_ns=11.111"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/henc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/floorplan.toml",
    "sdc": [
      "constraints90/henc90_func.sdc"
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
