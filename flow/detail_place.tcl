# ============================================================================
# detail_place.tcl  Legalization, placement repair and placed timing
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage spares

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

# Stitch buffers first find a legal site, then repair works on real places.
detailed_placement

# The top's reset net is planned before any repair (reset_net.tcl).
if {$design eq "rdv_top"} {
    source $flow_dir/reset_net.tcl
    plan_reset_net
    detailed_placement
}
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_utilization $repair_max_util

# Nets held constant in the functional mode are repaired too.
repair_design_free_modes -slew_margin $slew_margin -cap_margin $slew_margin -max_utilization $repair_max_util

repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
set wns [expr {[worst_slack -max] / 1000.0}]   ;# library time unit is ps
puts [format "placed WNS %.3f ns against %.3f ns: %s" $wns $placed_wns_target \
          [expr {$wns >= $placed_wns_target ? "met" : "missed"}]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 3 \
    -fields {slew cap fanout} > $report_dir/detail_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
    > $report_dir/detail_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/detail_place_electrical.rpt

# Cell count by threshold flavor, against the specification's SLVT share
set counts {R 0 L 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
        incr total
    }
}
dict for {flavor count} $counts {
    puts [format "cells %-2s %6d  %5.1f %%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}

save_stage detail_place

# Routes are only estimated here, for their overflow; the database above
# stays free of them.
global_route -allow_congestion -congestion_report_file $report_dir/detail_place_congestion.rpt
