# ============================================================================
# rdv_top.func.sdc  Top-level constraints, functional mode
# ============================================================================
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# The grade sets the periods (constraints/grades.sdc).
source [file join [file dirname [file normalize [info script]]] grades.sdc]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]

# clk_axi is clk divided by two outside the block, rising with every other
# rising edge of clk. Both clocks start at 0, so clk_axi is timed as a second
# clock of the same origin, synchronously with clk.
create_clock -name clk_axi -period $clk_axi_period [get_ports clk_axi]

set_clock_uncertainty -setup 35 [get_clocks {clk clk_axi}]
set_clock_uncertainty -hold  8  [get_clocks {clk clk_axi}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_mode and scan_en are held low in functional mode, so the reset
# synchronizers act, scan muxes pass D and the clock gates follow their
# functional enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views for chip integration are written with timing_view set to 1,
# because a port driver would be counted into every arc of the view.
if {![info exists timing_view] || !$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set axi_ref [at_mean_arrival clk_axi]

# ----------------------------------------------------------------------------
# West event port
# ----------------------------------------------------------------------------
set_input_delay {*}$clk_ref -max 500 [get_ports {evt_valid evt_data*}]
set_input_delay {*}$clk_ref -min 0   [get_ports {evt_valid evt_data*}]
set_output_delay {*}$clk_ref -max 500 [get_ports evt_ready]
set_output_delay {*}$clk_ref -min 0   [get_ports evt_ready]

# ----------------------------------------------------------------------------
# East status and retransmit ports
# ----------------------------------------------------------------------------
set east_outputs [get_ports {sts_valid sts_data* rtx_valid rtx_data*}]
set_output_delay {*}$clk_ref -max 560 $east_outputs
set_output_delay {*}$clk_ref -min 0   $east_outputs
set_input_delay {*}$clk_ref -max 560 [get_ports rtx_ready]
set_input_delay {*}$clk_ref -min 0   [get_ports rtx_ready]

# ----------------------------------------------------------------------------
# AXI4-Lite slave
# ----------------------------------------------------------------------------
set axi_inputs  [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_ref -max 1000 $axi_inputs
set_input_delay {*}$axi_ref -min 0    $axi_inputs
set_output_delay {*}$axi_ref -max 1000 $axi_outputs
set_output_delay {*}$axi_ref -min 0    $axi_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chain 18 runs through the clk_axi registers, the other chains through clk.
set scan_clk_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$clk_ref -max 500 $scan_clk_inputs
set_input_delay {*}$clk_ref -min 0   $scan_clk_inputs
set_output_delay {*}$clk_ref -max 500 $scan_clk_outputs
set_output_delay {*}$clk_ref -min 0   $scan_clk_outputs
set_input_delay {*}$axi_ref -max 500 [get_ports {scan_in[18]}]
set_input_delay {*}$axi_ref -min 0   [get_ports {scan_in[18]}]
set_output_delay {*}$axi_ref -max 500 [get_ports {scan_out[18]}]
set_output_delay {*}$axi_ref -min 0   [get_ports {scan_out[18]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and rst_axi_n each assert asynchronously at their own synchronizer
# and are released through it, so each port is bounded to one period of its
# clock instead of being timed to an edge, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $clk_axi_period -ignore_clock_latency -from [get_ports rst_axi_n]
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
