{
  "top": "ddc_tile",
  "files": [
    "rtl/common/ddc_clock_gate.sv",
    "rtl/common/ddc_round_sat.sv",
    "rtl/tile/ddc_nco_lut.sv",
    "rtl/tile/ddc_nco.sv",
    "rtl/tile/ddc_mixer.sv",
    "rtl/tile/ddc_hb1.sv",
    "rtl/tile/ddc_hb2.sv",
    "rtl/tile/ddc_hb3.sv",
    "rtl/tile/ddc_tile_ctrl.sv",
    "rtl/tile/ddc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.90422, "target_ns": 0.90422}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ddc_tile_tb",
    "files": ["tb/ddc_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 4,
    "plusargs": ["+test=workload", "+test=control", "+test=reset", "+test=tone", "+test=random", "+test=extremes"]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/ddc_tile.mk", "sdc": ["constraints/ddc_tile.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
