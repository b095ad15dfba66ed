# ============================================================================
# ddc_top.sdc : DDC top partition timing constraints, func and shift modes
# ============================================================================

# mode, func unless SIGNOFF_MODE says shift
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} else {
    set timing_mode func
}
if {$timing_mode ni {func shift}} {
    error "ddc_top.sdc: SIGNOFF_MODE must be func or shift, not '$timing_mode'"
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# axi_aclk is divided by two from clk outside the block, so both are timed
# together with coincident rising edges. In shift both run at 10 ns.
if {$timing_mode eq "shift"} {
    set clk_period      10000.0
    set axi_aclk_period 10000.0
} else {
    set clk_period      904.22
    set axi_aclk_period 1808.44
}

create_clock -name clk      -period $clk_period      -waveform [list 0 [expr {$clk_period / 2}]]      [get_ports clk]
create_clock -name axi_aclk -period $axi_aclk_period -waveform [list 0 [expr {$axi_aclk_period / 2}]] [get_ports axi_aclk]

set_clock_uncertainty -setup 27 [get_clocks {clk axi_aclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk axi_aclk}]

# Add the largest skew allowed between the clk and axi_aclk ports (20 ps, an
# integration condition) to the uncertainty of every path between the clocks.
set port_skew 20
foreach {launch capture} {clk axi_aclk axi_aclk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {27 + $port_skew}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold  [expr {8 + $port_skew}]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Hold scan_en at 0 in func and at 1 in shift, so that each mode times only its
# own path through the scan flops and every clock gate is open in shift.
set_case_analysis [expr {$timing_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written with no_driving_cell set, because the driver would
# otherwise be counted into every arc of the view.
if {![info exists ::no_driving_cell]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 20 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------
set clk_edge      [at_mean_arrival clk]
set axi_aclk_edge [at_mean_arrival axi_aclk]

# ADC ingress
set adc_inputs [get_ports {adc*_data[*] adc*_valid}]
set_input_delay {*}$clk_edge -max 588 $adc_inputs
set_input_delay {*}$clk_edge -min 0   $adc_inputs

# JESD egress
set jesd_outputs [get_ports {jesd_data[*] jesd_valid[*]}]
set_output_delay {*}$clk_edge -max 407 $jesd_outputs
set_output_delay {*}$clk_edge -min 0   $jesd_outputs

# control and core reset, into the pin registers of the control tree
set control_inputs [get_ports {run_en nco_sync rst_n}]
set_input_delay {*}$clk_edge -max 452 $control_inputs
set_input_delay {*}$clk_edge -min 0   $control_inputs

# AXI4-Lite slave and its reset
set axi_budget [expr {$axi_aclk_period / 2}]
set axi_inputs [get_ports {
    axi_aresetn
    s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid
    s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready
    s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid
    s_axi_rready
}]
set axi_outputs [get_ports {
    s_axi_awready s_axi_wready
    s_axi_bresp[*] s_axi_bvalid
    s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
}]
set_input_delay  {*}$axi_aclk_edge -max $axi_budget $axi_inputs
set_input_delay  {*}$axi_aclk_edge -min 0           $axi_inputs
set_output_delay {*}$axi_aclk_edge -max $axi_budget $axi_outputs
set_output_delay {*}$axi_aclk_edge -min 0           $axi_outputs

# scan chain ends
# In func the scan multiplexers ignore scan_in (scan_en held 0), and the chain
# ends run up to 600 um to the east tiles, so the func budget is 10% of the
# period rather than the ADC's share.
set scan_budget [expr {$timing_mode eq "shift" ? 3000 : 90}]
set_input_delay  {*}$clk_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$clk_edge -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$clk_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0            [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Command crossing between axi_aclk and clk
# ----------------------------------------------------------------------------
# Every path between the two clocks is timed for setup and hold with the port
# skew above. The register file's copies of the AXI slave's command fields
# keep their hold check: in scan capture the fields can change at the edge at
# which the copies capture, and the test pattern expects the old value.
