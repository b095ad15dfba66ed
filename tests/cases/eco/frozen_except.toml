# ============================================================================
# ddc_top_eco_frozen.toml : cells that the channel stop ECO removes or adds
# ============================================================================
# Written by scripts/eco_frozen.py from the case report beside it, then one
# removal (u_axi_slave._518_) taken out by hand, so the check must fail.
# make check-eco-frozen compares it with the report of the build.

[frozen]
except = [
  # Gates and hold cells of the release's cones that the patch replaced, left without a load: 1
  # Registers of the reserved-word decode, which the patched RTL no longer has: 2
  "u_axi_slave.read_reserved$_DFFE_PP_",
  "u_axi_slave.write_reserved$_DFFE_PP_",
  # Registers that the patch adds, each on the leaf clock net of a neighbour (clock tree): 2
  "u_channel_stop.deficit[0]$_SDFF_PP0_",
  "u_channel_stop.deficit[10]$_SDFF_PP0_",
]
