{
  "top": "pdsch_jd",
  "files": [
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_lane.sv",
    "rtl/ram_hist.sv",
    "rtl/jd_slicer.sv",
    "rtl/jd_scale.sv",
    "rtl/jd_corr.sv",
    "rtl/jd_build_table.sv",
    "rtl/jd_build_gain.sv",
    "rtl/jd_build_recip.sv",
    "rtl/jd_build_estimate.sv",
    "rtl/jd_build_mac.sv",
    "rtl/jd_build_matrix.sv",
    "rtl/jd_build.sv",
    "rtl/jd_in.sv",
    "rtl/jd_hist.sv",
    "rtl/jd_ctrl.sv",
    "rtl/jd_est.sv",
    "rtl/jd_lane.sv",
    "rtl/jd_out.sv",
    "rtl/jd_regs.sv",
    "rtl/pdsch_jd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "clk_fe",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "clk_reg",
      "period_ns": 52.083,
      "target_ns": 52.083
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdsch_jd_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/pdsch_jd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=reset_reg",
      "+test=reset_all +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_all +seed=2 +verilator+rand+reset+2 +verilator+seed+29",
      "+test=reset_cross",
      "+test=stall",
      "+test=channel",
      "+test=mixed",
      "+test=large",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
