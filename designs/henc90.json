{
  "top": "henc",
  "files": [
    "rtl/henc_sram.sv",
    "rtl/henc_clock_gate.sv",
    "rtl/henc_sync.sv",
    "rtl/henc_reset_sync.sv",
    "rtl/henc_sync_reset.sv",
    "rtl/henc_reset_gate.sv",
    "rtl/henc_ahb_slave.sv",
    "rtl/henc_buffer.sv",
    "rtl/henc_buffer_select_stage.sv",
    "rtl/henc_builder.sv",
    "rtl/henc_cache.sv",
    "rtl/henc_canon.sv",
    "rtl/henc_control.sv",
    "rtl/henc_control_counter.sv",
    "rtl/henc_engine.sv",
    "rtl/henc_expander.sv",
    "rtl/henc_header.sv",
    "rtl/henc_presence.sv",
    "rtl/henc_hist.sv",
    "rtl/henc_intake.sv",
    "rtl/henc_merge.sv",
    "rtl/henc_merge_node.sv",
    "rtl/henc_packer.sv",
    "rtl/henc_packer_accumulator.sv",
    "rtl/henc_packer_lookup.sv",
    "rtl/henc_packer_output.sv",
    "rtl/henc_packer_queue.sv",
    "rtl/henc_packer_reader.sv",
    "rtl/henc_packer_table_select.sv",
    "rtl/henc_presort.sv",
    "rtl/henc_regs.sv",
    "rtl/henc_scorer.sv",
    "rtl/henc_sequencer.sv",
    "rtl/henc_tree.sv",
    "rtl/henc.sv"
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
      "tb/henc_tb_pkg.sv",
      "tb/henc_tb.sv"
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
