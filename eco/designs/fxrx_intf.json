{
  "top": "fxrx_intf",
  "files": [
    "build/eco/src/rtl/fxrx_pkg.sv",
    "build/eco/src/rtl/fxrx_clock_gate.sv",
    "build/eco/src/rtl/fxrx_corr.sv",
    "build/eco/src/rtl/fxrx_lock.sv",
    "build/eco/src/rtl/fxrx_rotate.sv",
    "build/eco/src/rtl/fxrx_deint.sv",
    "build/eco/src/rtl/fxrx_gearbox.sv",
    "build/eco/src/rtl/fxrx_ohx.sv",
    "build/eco/src/rtl/fxrx_intf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_div2",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "clk_div4",
      "period_ns": 3.5556,
      "target_ns": 3.5556
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_div2_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_div4_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fxrx_tb",
    "files": [
      "build/eco/src/rtl/fxrx_clock_delay.sv",
      "build/eco/src/rtl/fxrx_clock_mux.sv",
      "build/eco/src/rtl/fxrx_clkgen.sv",
      "build/eco/src/rtl/fxrx_reset_sync.sv",
      "build/eco/src/rtl/fxrx_sync.sv",
      "build/eco/src/rtl/fxrx_sram.sv",
      "build/eco/src/rtl/fxrx_skew.sv",
      "build/eco/src/rtl/fxrx_deskew.sv",
      "build/eco/src/rtl/fxrx_xbar_column.sv",
      "build/eco/src/rtl/fxrx_xbar.sv",
      "build/eco/src/rtl/fxrx_oam.sv",
      "build/eco/src/rtl/fxrx_regs.sv",
      "build/eco/src/rtl/fxrx_ring.sv",
      "build/eco/src/rtl/fxrx.sv",
      "build/eco/src/rtl/macros/fakeram7_64x256.sv",
      "build/eco/src/tb/fxrx_tb_pkg.sv",
      "build/eco/src/tb/fxrx_tb_source.sv",
      "build/eco/src/tb/fxrx_tb_egress.sv",
      "build/eco/src/tb/fxrx_tb_oam.sv",
      "build/eco/src/tb/fxrx_tb_ring.sv",
      "build/eco/src/tb/fxrx_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "instance": "dut.u_intf0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=relock",
      "+test=lock_order",
      "+test=skew",
      "+test=member",
      "+test=fec",
      "+test=gaps",
      "+test=oam",
      "+test=ring",
      "+test=resets",
      "+test=relock +seed=2",
      "+test=offsets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/fxrx_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fxrx_intf/config.mk",
    "sdc": [
      "constraints/fxrx_intf.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
