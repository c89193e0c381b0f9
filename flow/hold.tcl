# ============================================================================
# hold.tcl  Setup and hold repair at the slow and fast corners
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/report.tcl

set ::clock_tree_built 1
open_stage cts $repair_corners

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_stage hold_start

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold buffers come from the approved buffers alone, since the kit's own
# hold cells are off the list; every new cell of this step is marked, so
# that later stages can count them.
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util
set before [instance_names]
credit_scan_input_hold $scan_in_hold_credit
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_util
credit_scan_input_hold 0
puts "cells added by hold repair: [mark_hold_buffers $before]"

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage hold
lassign [cell_areas] cells hold
set share [expr {100.0 * $hold / $cells}]
puts [format "hold buffers %.2f %% of cell area against %.1f %%: %s" $share $hold_buffer_limit \
          [expr {$share < $hold_buffer_limit ? "met" : "missed"}]]

save_stage hold
