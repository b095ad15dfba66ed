# ============================================================================
# ddc_top_bench.toml : top testbench settings for sign-off
# ============================================================================

[power]
workload = "test=workload"
