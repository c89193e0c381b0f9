# ============================================================================
# rdv_top.shift.sdc  Top-level constraints, scan shift
# ============================================================================
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

# Both clocks shift at 100 MHz with aligned edges, so clk_axi is a second
# clock of the same origin, timed synchronously with clk.
create_clock -name clk_axi -period 10000 [get_ports clk_axi]

set_clock_uncertainty -setup 35 [get_clocks {clk clk_axi}]
set_clock_uncertainty -hold  8  [get_clocks {clk clk_axi}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_mode holds both reset synchronizers out of reset, and scan_en is held
# high while the chains shift, so every flop loads SI and every clock gate is
# open through its SE pin.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
# clk_axi ports
# ----------------------------------------------------------------------------
set axi_inputs  [get_ports -filter "direction == input" {axi_* scan_in[18] rst_axi_n}]
set axi_outputs [get_ports -filter "direction == output" {axi_* scan_out[18]}]
set_input_delay {*}$axi_ref -max 2500 $axi_inputs
set_input_delay {*}$axi_ref -min 0    $axi_inputs
set_output_delay {*}$axi_ref -max 2500 $axi_outputs
set_output_delay {*}$axi_ref -min 0    $axi_outputs

# ----------------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------------
set clk_inputs  [delete_from_list [all_inputs] [concat [get_ports {clk clk_axi}] $axi_inputs]]
set clk_outputs [delete_from_list [all_outputs] $axi_outputs]
set_input_delay {*}$clk_ref -max 2500 $clk_inputs
set_input_delay {*}$clk_ref -min 0    $clk_inputs
set_output_delay {*}$clk_ref -max 2500 $clk_outputs
set_output_delay {*}$clk_ref -min 0    $clk_outputs
