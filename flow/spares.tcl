# ============================================================================
# spares.tcl  Spare-cell clusters placed after global placement
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage scan_stitch

set block [ord::get_db_block]
set db    [ord::get_db]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------------------
# Cluster footprint
# ----------------------------------------------------------------------------
# Two rows of cells, kinds in the order they are laid from the west
set cluster_rows {}
set cluster_width 0.0
foreach row_kinds $spare_rows {
    set row {}
    set width 0.0
    foreach kind $row_kinds {
        set master [$db findMaster [dict get $spare_kinds $kind]]
        if {$master eq "NULL"} {
            error "no master for spare kind $kind"
        }
        lappend row [list $kind $master]
        set width [expr {$width + [microns [$master getWidth]]}]
    }
    lappend cluster_rows $row
    set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_width [snap_up $cluster_width $site_width]

# ----------------------------------------------------------------------------
# Room for a cluster
# ----------------------------------------------------------------------------
# Spans of every placement row, by row bottom, in microns
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [microns [$box yMin]] [list [microns [$box xMin]] [microns [$box xMax]]]
}
set row_bottoms [lsort -real [dict keys $row_spans]]

# Boxes that a cluster must not touch: macros with their halo, blockages
set keepouts {}
lassign $macro_row_halo halo_x halo_y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[microns [$box xMin]] - $halo_x}] [expr {[microns [$box yMin]] - $halo_y}] \
                               [expr {[microns [$box xMax]] + $halo_x}] [expr {[microns [$box yMax]] + $halo_y}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 - 1e-6 && $bx0 < $x1 - 1e-6 && $y0 < $by1 - 1e-6 && $by0 < $y1 - 1e-6} {
            return 1
        }
    }
    return 0
}

# The x range that a row span leaves for a cluster's west edge
proc span_room {spans} {
    global cluster_width
    set room {}
    foreach span $spans {
        lassign $span x0 x1
        if {$x1 - $x0 >= $cluster_width} {
            lappend room [list $x0 [expr {$x1 - $cluster_width}]]
        }
    }
    return $room
}

# Nearest free place to a point for a two-row cluster, as {x y}, searched
# over every pair of adjacent rows and every site along them
proc cluster_place {x y} {
    global row_spans row_bottoms row_height site_width cluster_width keepouts
    set best {}
    set best_distance 1e9
    set height [expr {2 * $row_height}]
    for {set index 0} {$index < [llength $row_bottoms] - 1} {incr index} {
        set bottom [lindex $row_bottoms $index]
        set above  [lindex $row_bottoms [expr {$index + 1}]]
        if {abs($above - $bottom - $row_height) > 1e-6} {
            continue
        }
        set centre_y [expr {$bottom + $row_height}]
        if {abs($centre_y - $y) >= $best_distance} {
            continue
        }
        foreach low [span_room [dict get $row_spans $bottom]] {
            foreach high [span_room [dict get $row_spans $above]] {
                set from [expr {max([lindex $low 0], [lindex $high 0])}]
                set to   [expr {min([lindex $low 1], [lindex $high 1])}]
                if {$from > $to} {
                    continue
                }
                set west [expr {min(max($x - $cluster_width / 2.0, $from), $to)}]
                set west [expr {$from + round(($west - $from) / $site_width) * $site_width}]
                # Walk outward from the nearest site until the keepouts are clear
                for {set step 0} {$step * $site_width <= $to - $from} {incr step} {
                    foreach candidate [list [expr {$west + $step * $site_width}] [expr {$west - $step * $site_width}]] {
                        if {$candidate < $from - 1e-6 || $candidate > $to + 1e-6} {
                            continue
                        }
                        set distance [expr {hypot($candidate + $cluster_width / 2.0 - $x, $centre_y - $y)}]
                        if {$distance >= $best_distance} {
                            continue
                        }
                        if {![overlaps $candidate $bottom [expr {$candidate + $cluster_width}] \
                                  [expr {$bottom + $height}] $keepouts]} {
                            set best [list $candidate $bottom]
                            set best_distance $distance
                        }
                    }
                    if {[expr {$step * $site_width}] > $best_distance} {
                        break
                    }
                }
            }
        }
    }
    if {$best eq {}} {
        error "no room for a spare cluster near ($x, $y)"
    }
    return $best
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------
# Slice: a grid whose first row lies in the band under the record banks.
# Top: a line along the spine, then one cluster beside each named unit, at
# its register farthest from the clusters placed so far.
set centres {}
if {$design eq "rdv_slice"} {
    set band_top $core_y1
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set band_top [expr {min($band_top, [microns [[$inst getBBox] yMin]])}]
        }
    }
    set columns [expr {max(1, round(($core_x1 - $core_x0) / $spare_pitch))}]
    set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
    for {set y [expr {($core_y0 + $band_top) / 2.0}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch}]} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centres [list [expr {$core_x0 + ($column + 0.5) * $pitch_x}] $y]
        }
    }
} else {
    set north_y0 $core_y1
    set south_y1 $core_y0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {[$inst getName] in $north_row} {
                set north_y0 [expr {min($north_y0, [microns [$box yMin]])}]
            } else {
                set south_y1 [expr {max($south_y1, [microns [$box yMax]])}]
            }
        }
    }
    set spine_y [expr {($north_y0 + $south_y1) / 2.0}]
    set count   [expr {max(1, round(($core_x1 - $core_x0) / $spare_pitch))}]
    set pitch_x [expr {($core_x1 - $core_x0) / $count}]
    for {set column 0} {$column < $count} {incr column} {
        lappend centres [list [expr {$core_x0 + ($column + 0.5) * $pitch_x}] $spine_y]
    }
    foreach unit $spare_units {
        set farthest {}
        set farthest_distance -1
        foreach inst [$block getInsts] {
            if {![string match "${unit}\[./\]*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
                continue
            }
            lassign [centre_of $inst] x y
            set nearest 1e9
            foreach centre $centres {
                set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
            }
            if {$nearest > $farthest_distance} {
                set farthest [list $x $y]
                set farthest_distance $nearest
            }
        }
        if {$farthest eq {}} {
            error "no register of $unit for its spare cluster"
        }
        lappend centres $farthest
    }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Every input is tied low, the flop's clock, enable and scan input too, so
# it stays off the tree and out of the chains.  The gates and ties are
# dont_touch; the flop is not, since a dont_touch flop stops the tree
# builder.
set cluster 0
set placed {}
foreach centre $centres {
    lassign [cluster_place {*}$centre] west bottom
    lappend keepouts [list $west $bottom [expr {$west + $cluster_width}] [expr {$bottom + 2 * $row_height}]]
    set prefix [format "spare_%02d" $cluster]
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    set counts [dict create]
    set y $bottom
    foreach row $cluster_rows {
        set x $west
        set orientation R0
        foreach row_object [$block getRows] {
            if {abs([microns [[$row_object getBBox] yMin]] - $y) < 1e-6} {
                set orientation [$row_object getOrient]
                break
            }
        }
        foreach entry $row {
            lassign $entry kind master
            dict incr counts $kind
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}[expr {[dict get $counts $kind] - 1}]]
            $inst setOrient $orientation
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus PLACED
            if {$kind eq "tie"} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            }
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            set x [expr {$x + [microns [$master getWidth]]}]
        }
        set y [expr {$y + $row_height}]
    }
    $tie_net setDoNotTouch 1
    puts [format "spare cluster %s at (%.3f, %.3f) for (%.3f, %.3f)" $prefix $west $bottom {*}$centre]
    incr cluster
}
global_connect

set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts [format "spare clusters: %d, cells %d, area %.2f um2" $cluster \
          [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] spare_*]] $spare_area]

save_stage spares
