{
  "top": "dmr_top",
  "files": [
    "rtl/dmr_pkg.sv",
    "rtl/dmr_reset_sync.sv",
    "rtl/dmr_clock_gate.sv",
    "rtl/dmr_sram.sv",
    "rtl/dmr_regs.sv",
    "rtl/dmr_ctrl.sv",
    "rtl/dmr_linebuf.sv",
    "rtl/dmr_level1.sv",
    "rtl/dmr_level2.sv",
    "rtl/dmr_analysis.sv",
    "rtl/dmr_compress.sv",
    "rtl/dmr_log2.sv",
    "rtl/dmr_window.sv",
    "rtl/dmr_classifier.sv",
    "rtl/dmr_shrink.sv",
    "rtl/dmr_recon.sv",
    "rtl/dmr_moire.sv",
    "rtl/dmr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "axi_clk",
      "period_ns": 26.666,
      "target_ns": 26.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmr_tb",
    "files": [
      "tb/dmr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=identity",
      "+test=images",
      "+test=idle",
      "+test=modes",
      "+test=regs",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=malformed",
      "+test=gaps",
      "+test=border",
      "+test=commit_applied +verilator+rand+reset+2 +verilator+seed+3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dmr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
