# ============================================================================
# cts.tcl  Clock tree and setup repair against it
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/report.tcl

open_stage detail_place $repair_corners

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The banks' clock pins stay on the tree.  This builder balances them with
# the registers and clocks them slightly later, which eases bank hold.  Taken
# off and hung on the register tree afterwards, they lay 30 to 50 um from any
# leaf buffer: the nearest leaf then broke the clock slew limit, and a buffer
# of their own clocked them 40 ps later still, with four times the hold misses.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -no_inverters \
    -max_sink_slew $cts_sink_slew -max_slew $cts_tree_slew -max_skew $cts_max_skew \
    -distance_between_buffers $cts_buffer_distance
report_cts

# ----------------------------------------------------------------------------
# clk_axi delayed to clk at the east strip
# ----------------------------------------------------------------------------
# The two domains exchange data on the same edge, so clk_axi must reach its
# registers when clk reaches those of the east strip.  The tree builder
# takes no latency target, so a chain of buffers at the root of clk_axi
# adds the difference.  Placement estimates are used, less their measured
# excess over extraction of the routed top on each side.
if {$design eq "rdv_top"} {
    set block [ord::get_db_block]
    set slices_east 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set slices_east [expr {max($slices_east, [[$inst getBBox] xMax])}]
        }
    }
    set east_pins {}
    foreach pin [register_clock_pins $leader_clock] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[lindex [$inst getLocation] 0] > $slices_east} {
            lappend east_pins $pin
        }
    }
    set follower_pins [register_clock_pins $follower_clock]

    proc chain_gaps {} {
        global east_pins follower_pins leader_clock follower_clock repair_corners leader_estimate_excess \
            follower_estimate_excess
        set gaps {}
        foreach corner $repair_corners {
            lassign [arrival_spread $east_pins $leader_clock $corner] count target
            set target [expr {$target - [dict get $leader_estimate_excess $corner]}]
            lassign [arrival_spread $follower_pins $follower_clock $corner] - mean
            set mean [expr {$mean - [dict get $follower_estimate_excess $corner]}]
            puts [format "%-4s %s %.1f ps east of the slices (%d registers), %s %.1f ps, %d delay buffers" \
                      $corner $leader_clock $target $count $follower_clock $mean \
                      [llength [get_cells -quiet ${follower_clock}_delay*]]]
            dict set gaps $corner [expr {$target - $mean}]
        }
        return $gaps
    }
    proc mean_gap {gaps} {
        set sum 0.0
        dict for {corner gap} $gaps {
            set sum [expr {$sum + $gap}]
        }
        return [expr {$sum / [dict size $gaps]}]
    }
    proc worst_gap {gaps} {
        return [tcl::mathfunc::max {*}[lmap gap [dict values $gaps] {expr {abs($gap)}}]]
    }
    proc add_delay_buffer {} {
        global follower_clock delay_buffer delay_limit
        if {[llength [get_cells -quiet ${follower_clock}_delay*]] >= $delay_limit} {
            error "$follower_clock is still early with $delay_limit delay buffers"
        }
        set buffer [insert_buffer -net $follower_clock -buffer_cell $delay_buffer \
                        -buffer_name ${follower_clock}_delay -net_name ${follower_clock}_delay]
        set_dont_touch $buffer
        estimate_parasitics -placement
    }

    # Whole buffers while the mean gap of the corners exceeds half a buffer
    set gaps [chain_gaps]
    set step 20.0
    while {[mean_gap $gaps] >= $step / 2.0} {
        set before [mean_gap $gaps]
        add_delay_buffer
        set gaps [chain_gaps]
        set step [expr {$before - [mean_gap $gaps]}]
        if {$step <= 0.0} {
            error "a delay buffer on $follower_clock added no latency"
        }
    }

    # A buffer adds about twice the delay at SS that it adds at FF, more than
    # the clk tree's ratio, so the chain is trimmed to the worse corner: one
    # buffer more if it is still early, then faster twins of its buffers
    # while they bring the worse corner closer.
    if {[worst_gap $gaps] > $delay_trim_target && [mean_gap $gaps] > 0.0} {
        add_delay_buffer
        set gaps [chain_gaps]
    }
    foreach twin $delay_faster_twins {
        foreach buffer [get_cells -quiet ${follower_clock}_delay*] {
            if {[worst_gap $gaps] <= $delay_trim_target} {
                break
            }
            set master [get_property [get_lib_cells -of_objects $buffer] name]
            unset_dont_touch $buffer
            replace_cell $buffer $twin
            estimate_parasitics -placement
            set trial [chain_gaps]
            if {[worst_gap $trial] < [worst_gap $gaps]} {
                set gaps $trial
            } else {
                replace_cell $buffer $master
                estimate_parasitics -placement
            }
            set_dont_touch $buffer
        }
    }
    puts [format "%s chain: worst corner %.1f ps from %s" $follower_clock [worst_gap $gaps] $leader_clock]
}

# ----------------------------------------------------------------------------
# Constraints against the built tree, setup repair
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_stage cts_built

repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
