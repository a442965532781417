{
  "top": "slc",
  "files": [
    "rtl/slc_sync.sv",
    "rtl/slc_clock_gate.sv",
    "rtl/slc_sram_2048x39.sv",
    "rtl/slc_sram_128x64.sv",
    "rtl/slc_sram_64x256.sv",
    "rtl/slc_sram_256x128.sv",
    "rtl/slc_sram_256x64.sv",
    "rtl/slc_crc32.sv",
    "rtl/slc_find_first.sv",
    "rtl/slc_popcount.sv",
    "rtl/slc_reg_port.sv",
    "rtl/slc_seq.sv",
    "rtl/slc_select.sv",
    "rtl/slc_records.sv",
    "rtl/slc_bitmap.sv",
    "rtl/slc_mover.sv",
    "rtl/slc_rewriter.sv",
    "rtl/slc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slc_tb",
    "files": [
      "tb/slc_tb_pkg.sv",
      "tb/slc_tb_axi.sv",
      "tb/slc_tb_front.sv",
      "tb/slc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=races",
      "+test=active",
      "+test=groups",
      "+test=errors",
      "+test=backpressure",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=review",
      "+test=models",
      "+test=edges",
      "+test=select",
      "+test=drain"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/slc_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slc/setup.tcl",
    "sdc": [
      "constraints/slc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_object_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
