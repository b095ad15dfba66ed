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

# The routed repairs have sign-off extract their own databases' DEFs
# (-D layout=STAGE); sign-off itself reads the final one.
[vars]
layout = "final"

[files]
synth = "build/ddc_top/synth.v"
def   = "build/ddc_top/$layout.def"
gds   = "build/ddc_top/final.gds"
