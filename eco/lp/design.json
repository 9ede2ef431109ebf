{
  "top": "quinag_pic",
  "files": [
    "build/lp/src/rtl/quinag_pkg.sv",
    "build/lp/src/rtl/bank_sram.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/accumulator.sv",
    "build/lp/src/rtl/axi_slave.sv",
    "build/lp/src/rtl/chip_regenerator.sv",
    "build/lp/src/rtl/decided_writer.sv",
    "build/lp/src/rtl/finger_combiner.sv",
    "build/lp/src/rtl/interpolator_subtractor.sv",
    "build/lp/src/rtl/output_streamer.sv",
    "build/lp/src/rtl/register_file.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/ring_sram.sv",
    "build/lp/src/rtl/ring_arbiter.sv",
    "build/lp/src/rtl/sample_writer.sv",
    "build/lp/src/rtl/slot_sequencer.sv",
    "build/lp/src/rtl/tap_sram.sv",
    "build/lp/src/rtl/tap_writer.sv",
    "build/lp/src/rtl/user_sram.sv",
    "build/lp/src/rtl/user_table_arbiter.sv",
    "build/lp/src/rtl/quinag_pic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "axi_aclk",
      "period_ns": 22.222,
      "target_ns": 22.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quinag_pic_tb",
    "files": [
      "build/lp/src/tb/quinag_pic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=worst",
      "+test=delays",
      "+test=saturation",
      "+test=frame",
      "+test=abandon +verilator+rand+reset+2 +verilator+seed+7",
      "+test=decided",
      "+test=core_reset",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
      "+test=collisions",
      "+test=slot_edges",
      "+test=mr1_lp"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/quinag",
  "macros": [
    {
      "name": "RM_IHPSG13_1P_2048x64_c2_bm_bist",
      "count": 2,
      "role": "sample ring"
    },
    {
      "name": "RM_IHPSG13_2P_256x32_c2_bm_bist",
      "count": 1,
      "role": "tap table"
    },
    {
      "name": "RM_IHPSG13_1P_256x64_c2_bm_bist",
      "count": 1,
      "role": "user table"
    },
    {
      "name": "RM_IHPSG13_2P_1024x32_c2_bm_bist",
      "count": 4,
      "role": "interference banks"
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
