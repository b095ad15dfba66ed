# ============================================================================
# ddc_top_flow.toml : top sign-off settings that follow the flow
# ============================================================================

patience = 4

# axi_aclk is clk divided by two in the transceiver, with coincident rising edges
related_clocks = [["clk", "axi_aclk"]]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ddc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddc_top.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, drivers and loads
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["rst_n"]
input_ns  = [0.0, 0.452]           # 50%, timed like run_en into the same pin register

[[timing.port]]
name      = ["axi_aresetn"]
input_pct = [0, 50]                # as the other AXI4-Lite inputs

# In func the scan multiplexers ignore scan_in, and the chain ends cross the
# spine to the east tiles, so the budget is 10% of the period.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.09]
output_ns = [0.0, 0.09]

# The functional budgets hold in shift too, against the 10 ns clocks.
[[timing.port]]
name      = ["adc*"]
modes     = ["shift"]
input_ns  = [0.0, 0.588]

[[timing.port]]
name      = ["jesd_*"]
modes     = ["shift"]
output_ns = [0.0, 0.407]

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name      = ["run_en", "nco_sync"]
modes     = ["shift"]
input_ns  = [0.0, 0.452]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_L"    # neighbouring transceiver logic, clocks included
load_ff   = 20                     # 100 um of wire and the input register of the receiving block

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
[[macro]]
name = "ddc_tile"
lef  = "build/ddc_tile/views/ddc_tile.lef"
gds  = "build/ddc_tile/final.gds"
lib  = { slow = "build/ddc_tile/views/ddc_tile_ss.lib", typical = "build/ddc_tile/views/ddc_tile_tt.lib", fast = "build/ddc_tile/views/ddc_tile_ff.lib" }

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_awprot", "s_axi_arprot"]
reason = "the registers are 32-bit words, so address bits 1:0 are ignored, and so is the protection type (DDC interface, 6.1 Register map)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain leaves a tile or passes to another clock branch of the top (a clock gate, a register column or axi_aclk), added by the scan stitch"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flops are swapped in after the floorplan and its sixteen chains, which pass through the tiles' own chains, are stitched after global placement"
