cells before        105536
cells after         31436
new cells (patch)   694
new registers       112
cells removed       153
run time            29 s
removed  u_axi_slave.read_reserved$_DFFE_PP_  SDFHx3_ASAP7_75t_L  register of the release netlist that the patched RTL no longer has
removed  u_axi_slave.write_reserved$_DFFE_PP_  SDFHx1_ASAP7_75t_L  register of the release netlist that the patched RTL no longer has
removed  u_axi_slave._518_  AO32x1_ASAP7_75t_L  gate of a replaced cone, left without a load
added    u_channel_stop.deficit\[0\]$_SDFF_PP0_  SDFHx1_ASAP7_75t_L  clknet_leaf_61_clock_spine_0_out
added    u_channel_stop.deficit\[10\]$_SDFF_PP0_  SDFHx1_ASAP7_75t_L  clknet_leaf_0_clock_spine_5_out
