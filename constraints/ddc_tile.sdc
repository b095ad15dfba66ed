# ============================================================================
# ddc_tile.sdc : DDC tile timing constraints, func and shift modes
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
    error "ddc_tile.sdc: SIGNOFF_MODE must be func or shift, not '$timing_mode'"
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set clk_period [expr {$timing_mode eq "shift" ? 10000.0 : 904.22}]

create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------
# Every port is registered at the tile's spine edge, so the top takes the
# larger share of the cycle for its wires along the spine and across the rows.
set clk_edge [at_mean_arrival clk]

# source select in the spine beside the tile
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$clk_edge -max 452 $adc_inputs
set_input_delay {*}$clk_edge -min 0   $adc_inputs

# configuration bus and control tree, from the spine centre up to 330 um away
set spine_inputs [get_ports {cfg_wr cfg_addr cfg_data[*] rst_n run_en nco_sync}]
set_input_delay {*}$clk_edge -max 723 $spine_inputs
set_input_delay {*}$clk_edge -min 0   $spine_inputs

# JESD egress register at the north edge, across the spine and the north row
set jesd_outputs [get_ports {out_data[*] out_valid}]
set_output_delay {*}$clk_edge -max 543 $jesd_outputs
set_output_delay {*}$clk_edge -min 0   $jesd_outputs

# scan chain ends
set scan_budget [expr {$timing_mode eq "shift" ? 3000 : 452}]
set_input_delay  {*}$clk_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$clk_edge -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$clk_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0            [get_ports {scan_out[*]}]
