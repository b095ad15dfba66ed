{
  "top": "ddc_top",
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
    "rtl/tile/ddc_tile.sv",
    "rtl/top/ddc_adc_ingress.sv",
    "rtl/top/ddc_adc_broadcast.sv",
    "rtl/top/ddc_source_select.sv",
    "rtl/top/ddc_control.sv",
    "rtl/top/ddc_config_bus.sv",
    "rtl/top/ddc_register_file.sv",
    "rtl/top/ddc_axi_slave.sv",
    "rtl/top/ddc_jesd_egress.sv",
    "rtl/top/ddc_channel_stop.sv",
    "rtl/top/ddc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.90422, "target_ns": 0.90422},
    {"port": "axi_aclk", "period_ns": 1.80844, "target_ns": 1.80844}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "axi_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "ddc_top_tb",
    "files": ["tb/ddc_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stops",
      "+test=pause",
      "+test=impulse",
      "+test=hop",
      "+test=hop_runlow",
      "+test=axi",
      "+test=resets",
      "+test=meeting",
      "+test=runlow",
      "+test=stop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddc_model.py",
  "macros": ["ddc_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/ddc_top.mk", "sdc": ["constraints/ddc_top.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
