# ============================================================================
# rdv_slice.func.sdc  Tracker slice constraints, functional mode
# ============================================================================
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# The grade sets the period and the port budgets (constraints/grades.sdc).
source [file join [file dirname [file normalize [info script]]] grades.sdc]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is held low in functional mode, so scan muxes pass D and the
# clock gates follow their functional enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have a typical view only, so they carry 10% at every
# corner.
set fakeram [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $fakeram
set_timing_derate -late  1.10 -cell_delay $fakeram

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views for the top are written with timing_view set to 1, because a
# port driver would be counted into every arc of the view.
if {![info exists timing_view] || !$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Event, grant, reset and configuration inputs
# ----------------------------------------------------------------------------
set broadcast [get_ports {evt_valid evt_data* cfg_*}]
set_input_delay {*}$clk_ref -max $slice_in_wide $broadcast
set_input_delay {*}$clk_ref -min 0   $broadcast

# rtx_grant is a point-to-point wire from the egress, and rst_n fans out to
# every register of the slice, so both leave the slice more time.
set_input_delay {*}$clk_ref -max $slice_in_point [get_ports {rtx_grant rst_n}]
set_input_delay {*}$clk_ref -min 0   [get_ports {rtx_grant rst_n}]

# ----------------------------------------------------------------------------
# Status, retransmit and scanner outputs
# ----------------------------------------------------------------------------
set to_top [get_ports {sts_valid sts_data* rtx_req rtx_valid rtx_data* bubble init_done sweep_done}]
set_output_delay {*}$clk_ref -max $slice_out $to_top
set_output_delay {*}$clk_ref -min 0   $to_top

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_ref -max $slice_scan_in $scan_inputs
set_input_delay {*}$clk_ref -min 0   $scan_inputs
set_output_delay {*}$clk_ref -max $slice_scan_out [get_ports scan_out*]
set_output_delay {*}$clk_ref -min 0   [get_ports scan_out*]
