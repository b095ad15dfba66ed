# ============================================================================
# ddc_tile.toml : sign-off configuration of the DDC tile
# ============================================================================

include = [
  "signoff/ddc_tile.limits.toml",
  "signoff/ddc_tile_bench.toml",
  "signoff/ddc_tile_flow.toml",
]
design = "designs/ddc_tile.json"
