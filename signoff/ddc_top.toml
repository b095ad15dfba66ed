# ============================================================================
# ddc_top.toml : sign-off configuration of the DDC top partition
# ============================================================================

include = [
  "signoff/ddc_top.limits.toml",
  "signoff/ddc_top_bench.toml",
  "signoff/ddc_top_flow.toml",
  "signoff/ddc_top_power.toml",
]
design = "design.json"

[files]
synth = "build/ddc_top/synth.v"
def   = "build/ddc_top/final.def"
gds   = "build/ddc_top/final.gds"
