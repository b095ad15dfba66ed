# ============================================================================
# missing_lockup.tcl : stitch of cells.txt with one latch left out
# ============================================================================
# chain 0: 9 flops
scan_lockup {g_tile\[0\].u_tile} {scan_out[3]} clk {u_register_file.phase\[0\]\[2\]$_DFFE_PP_} SI scan_lockup_0_1 {tile/g_tile\[0\].u_tile}
scan_link {u_register_file.phase\[0\]\[2\]$_DFFE_PP_} QN {u_register_file.phase\[0\]\[1\]$_DFFE_PP_} SI
scan_link {u_register_file.phase\[0\]\[1\]$_DFFE_PP_} QN {u_register_file.phase\[0\]\[0\]$_DFFE_PP_} SI
scan_link {u_register_file.phase\[0\]\[0\]$_DFFE_PP_} QN {u_register_file.freq\[0\]\[0\]$_DFFE_PP_} SI
scan_link {u_register_file.freq\[0\]\[0\]$_DFFE_PP_} QN {u_register_file.freq\[0\]\[1\]$_DFFE_PP_} SI
scan_link {u_register_file.freq\[0\]\[1\]$_DFFE_PP_} QN {u_register_file.freq\[0\]\[2\]$_DFFE_PP_} SI
scan_link {u_register_file.freq\[0\]\[2\]$_DFFE_PP_} QN {u_register_file.freq\[0\]\[3\]$_DFFE_PP_} SI
scan_lockup {u_register_file.freq\[0\]\[3\]$_DFFE_PP_} {QN} CLK {u_axi_slave.s_axi_rvalid$_SDFF_PP0_} SI scan_lockup_0_2 {spine/0}
scan_link {u_axi_slave.s_axi_rvalid$_SDFF_PP0_} QN {u_axi_slave.s_axi_bvalid$_SDFF_PP0_} SI
scan_tail {u_axi_slave.s_axi_bvalid$_SDFF_PP0_} QN {scan_out[0]}
# chain 1: 7 flops
scan_lockup {g_tile\[1\].u_tile} {scan_out[3]} clk {g_tile\[1\].u_source_select.selected\[0\]$_DFF_P_} SI scan_lockup_1_1 {tile/g_tile\[1\].u_tile}
scan_link {g_tile\[1\].u_source_select.selected\[0\]$_DFF_P_} QN {g_tile\[1\].u_source_select.selected\[1\]$_DFF_P_} SI
scan_link {g_tile\[1\].u_source_select.selected\[1\]$_DFF_P_} QN {g_tile\[1\].u_source_select.selected\[2\]$_DFF_P_} SI
scan_link {g_tile\[1\].u_source_select.selected\[2\]$_DFF_P_} QN {g_tile\[0\].u_source_select.selected\[2\]$_DFF_P_} SI
scan_link {g_tile\[0\].u_source_select.selected\[2\]$_DFF_P_} QN {g_tile\[0\].u_source_select.selected\[1\]$_DFF_P_} SI
scan_link {g_tile\[0\].u_source_select.selected\[1\]$_DFF_P_} QN {g_tile\[0\].u_source_select.selected\[0\]$_DFF_P_} SI
scan_lockup {g_tile\[0\].u_source_select.selected\[0\]$_DFF_P_} {QN} CLK {u_register_file.phase\[0\]\[3\]$_DFFE_PP_} SI scan_lockup_1_3 {gate/g_tile\[0\].u_source_select.u_gate.u_icg}
scan_tail {u_register_file.phase\[0\]\[3\]$_DFFE_PP_} QN {scan_out[1]}
