# ============================================================================
# ddc_tile_bench.toml : tile testbench settings for sign-off
# ============================================================================

[power]
workload = "test=workload"

[[coverage.exclude]]
module = "ddc_mixer"
text   = ["i_wide > 18'sd32767", "i_wide < -18'sd32768", "q_wide > 18'sd32767", "q_wide < -18'sd32768"]
reason = "no input reaches the clamp, because |x * c| <= 2048 x 2047 = 4,192,256 and round_7 of that is 32,752 (DDC specification, mixer)"
