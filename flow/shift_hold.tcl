# ============================================================================
# shift_hold.tcl  Hold repair in scan shift
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/report.tcl

# The other stages time the functional mode alone. In shift the scan paths
# and the reset ports are clocked inputs with hold checks, so they are
# repaired here with the shift constraints.
set ::clock_tree_built 1
set sdc_file $project_dir/constraints/$design.shift.sdc
open_stage hold $repair_corners

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

foreach corner $repair_corners {
    puts [format "shift hold before repair, %s: WNS %.1f ps, TNS %.1f ps" $corner \
              [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

set before [instance_names]
credit_scan_input_hold $scan_in_hold_credit
repair_timing -hold -hold_missed_only -hold_margin $hold_margin -max_utilization $repair_max_util
credit_scan_input_hold 0
puts "cells added by shift hold repair: [mark_hold_buffers $before]"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner $repair_corners {
    puts [format "shift hold after repair, %s: WNS %.1f ps, TNS %.1f ps" $corner \
              [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay min -corner $hold_corner -group_path_count 20 -endpoint_path_count 1 \
    -digits 3 > $build_dir/reports/shift_hold.rpt

save_stage shift_hold
