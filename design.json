{
  "top": "hpv_top",
  "files": [
    "rtl/hpv_sram_512x32.v",
    "rtl/hpv_clock_gate.v",
    "rtl/hpv_sync.v",
    "rtl/hpv_reset_sync.v",
    "rtl/hpv_ref_in.v",
    "rtl/hpv_row_skew.v",
    "rtl/hpv_spare_tie.v",
    "rtl/hpv_ed_lane.v",
    "rtl/hpv_err_store.v",
    "rtl/hpv_ed_colorant.v",
    "rtl/hpv_cam_in.v",
    "rtl/hpv_cam_window.v",
    "rtl/hpv_descreen.v",
    "rtl/hpv_compare.v",
    "rtl/hpv_align.v",
    "rtl/hpv_rec_out.v",
    "rtl/hpv_band_ctrl.v",
    "rtl/hpv_regs.v",
    "rtl/hpv_ahb_bridge.v",
    "rtl/hpv_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.2, "target_ns": 12.2},
    {"port": "ahb_hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "hpv_tb",
    "files": ["model/hpv_model.sv", "tb/hpv_tb_pkg.sv", "tb/hpv_tb_stream.sv", "tb/hpv_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=defects +seed=2",
      "+test=align +seed=3",
      "+test=steady +seed=4",
      "+test=commit +seed=5",
      "+test=gaps +seed=6",
      "+test=stalls +seed=7",
      "+test=ahb_reset +seed=8",
      "+test=core_reset +seed=9",
      "+test=framing +seed=10",
      "+test=short_reset +seed=11",
      "+test=bal_lim +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hpv_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_band_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
