{
  "top": "fxrx",
  "files": [
    "build/eco/src/rtl/fxrx_pkg.sv",
    "build/eco/src/rtl/fxrx_clock_gate.sv",
    "build/eco/src/rtl/fxrx_corr.sv",
    "build/eco/src/rtl/fxrx_lock.sv",
    "build/eco/src/rtl/fxrx_rotate.sv",
    "build/eco/src/rtl/fxrx_deint.sv",
    "build/eco/src/rtl/fxrx_gearbox.sv",
    "build/eco/src/rtl/fxrx_ohx.sv",
    "build/eco/src/rtl/fxrx_intf.sv",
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
    "build/eco/src/rtl/fxrx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_ring", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "clk_scan", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_oam_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fxrx_tb",
    "files": ["build/eco/src/rtl/macros/fakeram7_64x256.sv", "build/eco/src/tb/fxrx_tb_pkg.sv", "build/eco/src/tb/fxrx_tb_source.sv", "build/eco/src/tb/fxrx_tb_egress.sv",
              "build/eco/src/tb/fxrx_tb_oam.sv", "build/eco/src/tb/fxrx_tb_ring.sv", "build/eco/src/tb/fxrx_tb.sv"],
    "inc": ["build/eco/src/tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=relock", "+test=lock_order", "+test=skew", "+test=member",
                 "+test=fec", "+test=gaps", "+test=oam", "+test=ring", "+test=resets",
                 "+test=relock +seed=2", "+test=offsets"]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/fxrx_model.py",
  "macros": ["fakeram7_64x256", "fxrx_intf"],
  "platform": "asap7",
  "flow": {"config": "flow/fxrx/config.mk", "sdc": ["constraints/fxrx.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
