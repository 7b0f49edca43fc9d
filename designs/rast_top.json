{
  "top": "rast_top",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/rast_clk_gate.sv",
    "rtl/rast_sync.sv",
    "rtl/rast_reset_sync.sv",
    "rtl/rast_clk_mux.sv",
    "rtl/rast_sram_512x32.sv",
    "rtl/rast_lane*.sv",
    "rtl/rast_clkrst.sv",
    "rtl/rast_apb.sv",
    "rtl/rast_regs.sv",
    "rtl/rast_cmd.sv",
    "rtl/rast_binner*.sv",
    "rtl/rast_dispatch*.sv",
    "rtl/rast_bcast.sv",
    "rtl/rast_packer*.sv",
    "rtl/rast_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "presetn",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rast_tb",
    "files": [
      "tb/rast_tb_pkg.sv",
      "tb/rast_tb_apb.sv",
      "tb/rast_tb_source.sv",
      "tb/rast_tb_sink.sv",
      "tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=basic +seed=2",
      "+test=wide +seed=4",
      "+test=overflow +seed=6",
      "+test=nested +seed=7",
      "+test=presetn +seed=9",
      "+test=rst_pix_n +seed=10",
      "+test=lock_loss +then=pll_dividers +seed=11",
      "+test=soft_reset +then=near_bound +seed=12",
      "+test=dropped_saturate +seed=13",
      "+test=dropped_wrap +seed=14",
      "+test=dropped_path +seed=16"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rast_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "disp_pll",
    "rast_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/rast_top/config.mk",
    "sdc": [
      "constraints/rast_top_func.sdc",
      "constraints/rast_top_shift.sdc",
      "constraints/rast_top_capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pair",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
