{
  "top": "rast_lane",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/rast_clk_gate.sv",
    "rtl/rast_lane*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 11.111,
      "target_ns": 11.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rast_tb",
    "files": [
      "rtl/rast_sync.sv",
      "rtl/rast_reset_sync.sv",
      "rtl/rast_clk_mux.sv",
      "rtl/rast_sram_512x32.sv",
      "rtl/rast_clkrst.sv",
      "rtl/rast_apb.sv",
      "rtl/rast_regs.sv",
      "rtl/rast_cmd.sv",
      "rtl/rast_binner*.sv",
      "rtl/rast_dispatch*.sv",
      "rtl/rast_bcast.sv",
      "rtl/rast_packer*.sv",
      "rtl/rast_top.sv",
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
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=basic +seed=2",
      "+test=wide +seed=4",
      "+test=overflow +seed=6",
      "+test=nested +seed=7",
      "+test=presetn +seed=9",
      "+test=rst_pix_n +seed=10",
      "+test=lock_loss +seed=11",
      "+test=soft_reset +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rast_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/rast_lane/config.mk",
    "sdc": [
      "constraints/rast_lane_func.sdc",
      "constraints/rast_lane_shift.sdc",
      "constraints/rast_lane_capture.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
