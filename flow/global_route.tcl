# ============================================================================
# global_route.tcl  Global routes, antennas and repair on routed wires
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/report.tcl

set ::clock_tree_built 1
open_stage shift_hold $repair_corners

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer $clock_wire_layer
set report_dir $build_dir/reports
file mkdir $report_dir

# Overflow stops the stage here, before any detailed routing.
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $report_dir/global_route_antennas.rpt]
puts "antenna violations on global routes: $antennas"
if {$antennas > 0} {
    repair_antennas -ratio_margin $antenna_margin
    puts "antenna violations after repair: [check_antennas]"
}

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage global_route_start

global_route -start_incremental

# Over the slices the router's repair also buffers long nets against
# crosstalk, which no limit asks for: at the top that was 4,700 buffers and
# 100 ps of setup.  There only the nets that break a limit are repaired, and
# the others are held while it runs.
set held {}
foreach port [get_ports -quiet $mode_ports] {
    unset_case_analysis $port
}
if {$repair_limit_nets_only} {
    with_output_to_variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set broken {}
    foreach line [split $violators "\n"] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            set pin [get_pins -quiet $name]
            set net [expr {$pin eq "" ? [get_nets -of_objects [get_ports $name]] : [get_nets -of_objects $pin]}]
            dict set broken [get_full_name $net] 1
        }
    }
    foreach net [get_nets *] {
        if {![dict exists $broken [get_full_name $net]]} {
            lappend held $net
        }
    }
    puts "nets over a limit on global routes: [dict size $broken], held: [llength $held]"
    set_dont_touch $held
}
repair_design -max_utilization $repair_max_util
if {[llength $held] > 0} {
    unset_dont_touch $held
}
foreach port [get_ports -quiet $mode_ports] {
    set_case_analysis 0 $port
}
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util

# Ends that still meet the margin are left alone here; padding them all
# again took 370 buffers for one end 2 ps short.
set before [instance_names]
credit_scan_input_hold $scan_in_hold_credit
repair_timing -hold -hold_missed_only -hold_margin $hold_margin -max_utilization $repair_max_util
credit_scan_input_hold 0
puts "cells added by hold repair: [mark_hold_buffers $before]"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion.rpt

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
