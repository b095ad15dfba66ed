# ============================================================================
# ddc_tile_flow.toml : tile sign-off settings that follow the flow
# ============================================================================

patience = 2

# The routed repairs have sign-off extract their own databases' DEFs
# (-D layout=STAGE); sign-off itself reads the final one.
[vars]
layout = "final"

[files]
synth = "build/ddc_tile/synth.v"
def   = "build/ddc_tile/$layout.def"
gds   = "build/ddc_tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ddc_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddc_tile.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["adc_data", "adc_valid"]
input_ns  = [0.0, 0.452]           # 50%, source select register beside the tile

[[timing.port]]
name      = ["cfg_wr", "cfg_addr", "cfg_data", "rst_n", "run_en", "nco_sync"]
input_ns  = [0.0, 0.723]           # 80%, spine-centre registers up to 330 um away

[[timing.port]]
name      = ["out_data", "out_valid"]
output_ns = [0.0, 0.543]           # 60%, JESD egress register at the north edge

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.452]
output_ns = [0.0, 0.452]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_L"    # a spine repeater or register of the top
load_ff   = 10                     # 50 um of top wire and one repeater input

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched by location after global placement"
