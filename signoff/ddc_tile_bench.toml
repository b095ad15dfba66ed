# ============================================================================
# ddc_tile_bench.toml : tile testbench settings for sign-off
# ============================================================================

[power]
workload = "test=workload"
