# ============================================================================
# ddc_top_eco.toml : sign-off of the top after the channel stop ECO
# ============================================================================

include = [
  "signoff/ddc_top.limits.toml",
  "signoff/ddc_top_bench.toml",
  "signoff/ddc_top_flow.toml",
  "signoff/ddc_top_power.toml",
  "signoff/ddc_top_eco_frozen.toml",
]
name   = "ddc_top-$variant"
design = "eco/design.json"

[vars]
variant = "eco"

[files]
synth = "build/ddc_top_eco/synth.v"
def   = "build/ddc_top_eco/final.def"
gds   = "build/ddc_top_eco/final.gds"

# ----------------------------------------------------------------------------
# What the ECO keeps from release 1.1's routed top
# ----------------------------------------------------------------------------
[frozen]
start  = "build/ddc_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "the ECO removes only the release's gates and hold cells that its patched cones leave without a load and the two registers of the reserved-word decode, and adds its registers on the leaf clock nets of neighbours; each name is listed under its cause in the generated exception list"
