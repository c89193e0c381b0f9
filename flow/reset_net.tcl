# ============================================================================
# reset_net.tcl  The top's rst_n net, planned from its pin to the core synchronizer
# ============================================================================
# Sourced by detail_place.tcl at the top, after legalization and before any
# repair.  rst_n enters at the north-west corner, and the placer sets the
# core synchronizer in the spine beside the east strip (specification 6.5).
# The net runs down the west strip to the spine and along the spine's
# centre line to the synchronizer.  Repeaters of one non-SLVT buffer stand
# along that line at equal steps of at most reset_repeater_step, found by
# query of the placed cells, the slices and the pin; they and their nets
# are dont_touch, so that repair leaves them.

proc reset_net_point {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Points at equal steps along a polyline, the ends left out
proc reset_net_steps {points step} {
    set length 0.0
    foreach {x1 y1} [join [lrange $points 0 end-1]] {x2 y2} [join [lrange $points 1 end]] {
        set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set count [expr {max(1, int(ceil($length / $step)))}]
    set pitch [expr {$length / $count}]
    set placed {}
    for {set k 1} {$k < $count} {incr k} {
        set want [expr {$k * $pitch}]
        set done 0.0
        foreach {x1 y1} [join [lrange $points 0 end-1]] {x2 y2} [join [lrange $points 1 end]] {
            set run [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            if {$done + $run >= $want && $run > 0} {
                set t [expr {($want - $done) / $run}]
                lappend placed [list [expr {$x1 + $t * ($x2 - $x1)}] [expr {$y1 + $t * ($y2 - $y1)}]]
                break
            }
            set done [expr {$done + $run}]
        }
    }
    return [list $length $placed]
}

proc plan_reset_net {} {
    global reset_net reset_repeater reset_repeater_step slice_instances
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set net   [$block findNet $reset_net]
    if {$net eq "NULL"} {
        error "reset_net: no net $reset_net"
    }

    # The tree as placement left it: buffers to take out, and the loads.
    set buffers {}
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers [$inst getName]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    set core_pins {}
    set other_pins {}
    foreach iterm $loads {
        set name [[$iterm getInst] getName]
        if {[string match u_core_reset.* $name]} {
            lappend core_pins $iterm
        } else {
            lappend other_pins $iterm
        }
    }
    if {[llength $core_pins] == 0 || [llength $other_pins] != 0} {
        error "reset_net: expected the core synchronizer's pins alone, found [llength $core_pins]\
               and [llength $other_pins] others"
    }

    # Geometry by query: the pin, the spine between the slice rows, the west strip.
    set bterm [$block findBTerm $reset_net]
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
                  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    set west 1e9; set south_top -1e9; set north_bottom 1e9
    set pin_y [lindex $pin 1]
    foreach name $slice_instances {
        set box [[$block findInst $name] getBBox]
        set west  [expr {min($west, [$box xMin] / double($dbu))}]
        set mid_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$mid_y < ([[$block getDieArea] yMax] / 2.0 / $dbu)} {
            set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
        } else {
            set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
        }
    }
    set spine_y  [expr {($south_top + $north_bottom) / 2.0}]
    set west_x   [expr {$west / 2.0}]
    set core     [reset_net_point [[lindex $core_pins 0] getInst]]

    # Trunk: pin, west strip, spine, core synchronizer.
    set trunk [list $pin [list $west_x $pin_y] [list $west_x $spine_y] [list [lindex $core 0] $spine_y] $core]
    lassign [reset_net_steps $trunk $reset_repeater_step] trunk_length trunk_points
    set driven $net
    set index 0
    set made {}
    foreach point $trunk_points {
        set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $reset_repeater \
                        -net [$driven getName] -location $point -buffer_name rst_repeat_$index \
                        -net_name rst_n_stage_$index]]]
        lappend made $buffer
        set driven [[$buffer findITerm Y] getNet]
        incr index
    }

    set nets [list $reset_net]
    foreach buffer $made {
        lappend nets [[[$buffer findITerm Y] getNet] getName]
    }
    set_dont_touch [lmap buffer $made {$buffer getName}]
    set_dont_touch $nets
    puts [format "reset net: %d buffers taken out, trunk %.1f um with %d repeaters, spine at y %.2f um, %s" \
              [llength $buffers] $trunk_length [llength $trunk_points] $spine_y $reset_repeater]
    foreach buffer $made {
        lassign [reset_net_point $buffer] x y
        puts [format "reset repeater %s at (%.1f, %.1f)" [$buffer getName] $x $y]
    }
}
