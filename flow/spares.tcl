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
# Free runs of sites in every placement row, by row bottom, in microns:
# the row's span less every fixed cell (macros, taps).  Logic is still at
# its global place here, and the detailed placer moves it off the clusters.
proc subtract {spans x0 x1} {
    set left {}
    foreach span $spans {
        lassign $span from to
        if {$x1 <= $from + 1e-6 || $x0 >= $to - 1e-6} {
            lappend left $span
            continue
        }
        if {$x0 > $from + 1e-6} {
            lappend left [list $from $x0]
        }
        if {$x1 < $to - 1e-6} {
            lappend left [list $x1 $to]
        }
    }
    return $left
}

set row_spans [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [format %.3f [microns [$box yMin]]]
    dict lappend row_spans $bottom [list [microns [$box xMin]] [microns [$box xMax]]]
    dict set row_orients $bottom [$row getOrient]
}
set site_origin $core_x0
set row_bottoms [lsort -real [dict keys $row_spans]]
set first_row [lindex $row_bottoms 0]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set low  [expr {int(floor(([microns [$box yMin]] - $first_row) / $row_height + 1e-6))}]
    set high [expr {int(ceil(([microns [$box yMax]] - $first_row) / $row_height - 1e-6))}]
    for {set index [expr {max($low, 0)}]} {$index < $high} {incr index} {
        set bottom [format %.3f [expr {$first_row + $index * $row_height}]]
        if {[dict exists $row_spans $bottom]} {
            dict set row_spans $bottom [subtract [dict get $row_spans $bottom] $x0 $x1]
        }
    }
}
set row_bottoms [lsort -real [dict keys $row_spans]]

# Macros with their halo and every placement blockage are kept clear too
proc subtract_box {x0 y0 x1 y1} {
    global row_spans row_height
    dict for {bottom spans} $row_spans {
        if {$bottom < $y1 - 1e-6 && $bottom + $row_height > $y0 + 1e-6} {
            dict set row_spans $bottom [subtract $spans $x0 $x1]
        }
    }
}

lassign $macro_row_halo halo_x halo_y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        subtract_box [expr {[microns [$box xMin]] - $halo_x}] [expr {[microns [$box yMin]] - $halo_y}] \
                     [expr {[microns [$box xMax]] + $halo_x}] [expr {[microns [$box yMax]] + $halo_y}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    subtract_box [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The x range that free runs leave for a cluster's west edge
proc span_room {spans} {
    global cluster_width
    set room {}
    foreach span $spans {
        lassign $span x0 x1
        if {$x1 - $x0 >= $cluster_width - 1e-6} {
            lappend room [list $x0 [expr {$x1 - $cluster_width}]]
        }
    }
    return $room
}

# Nearest point of a free run of sites, where the detailed placer will put
# a cell that global placement left over a macro
proc row_point {x y} {
    global row_spans row_bottoms row_height
    set best [list $x $y]
    set best_distance 1e9
    foreach bottom $row_bottoms {
        set centre_y [expr {$bottom + $row_height / 2.0}]
        if {abs($centre_y - $y) >= $best_distance} {
            continue
        }
        foreach span [dict get $row_spans $bottom] {
            lassign $span x0 x1
            set near_x [expr {min(max($x, $x0), $x1)}]
            set distance [expr {hypot($near_x - $x, $centre_y - $y)}]
            if {$distance < $best_distance} {
                set best [list $near_x $centre_y]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Nearest free place to a point for a two-row cluster, as {x y}, searched
# over every pair of adjacent rows and every site of their common free runs
proc cluster_place {x y} {
    global row_spans row_bottoms row_height site_width cluster_width site_origin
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
                set from [snap_up   [expr {max([lindex $low 0], [lindex $high 0]) - $site_origin}] $site_width]
                set to   [snap_down [expr {min([lindex $low 1], [lindex $high 1]) - $site_origin}] $site_width]
                if {$from > $to + 1e-6} {
                    continue
                }
                set west [snap_down [expr {min(max($x - $cluster_width / 2.0 - $site_origin, $from), $to)}] $site_width]
                set west [expr {max($west, $from) + $site_origin}]
                set distance [expr {hypot($west + $cluster_width / 2.0 - $x, $centre_y - $y)}]
                if {$distance < $best_distance} {
                    set best [list $west $bottom]
                    set best_distance $distance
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
# Top: a line along the spine.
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
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Every input is tied low, the flop's clock, enable and scan input too, so
# it stays off the tree and out of the chains.  The gates and ties are
# dont_touch; the flop is not, since a dont_touch flop stops the tree
# builder.  Clusters are FIRM, so the detailed placer moves logic off them
# and later legalization leaves them in place.
proc add_cluster {centre} {
    global block cluster_rows cluster_width row_height row_spans row_orients spare_clusters
    lassign [cluster_place {*}$centre] west bottom
    set prefix [format "spare_%02d" [llength $spare_clusters]]
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    set counts [dict create]
    set y $bottom
    foreach row $cluster_rows {
        set x $west
        set key [format %.3f $y]
        foreach entry $row {
            lassign $entry kind master
            dict incr counts $kind
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}[expr {[dict get $counts $kind] - 1}]]
            $inst setOrient [dict get $row_orients $key]
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {($kind eq "tie" && [$iterm isOutputSignal]) || ($kind ne "tie" && [$iterm isInputSignal])} {
                    $iterm connect $tie_net
                }
            }
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            set x [expr {$x + [microns [$master getWidth]]}]
        }
        dict set row_spans $key [subtract [dict get $row_spans $key] $west [expr {$west + $cluster_width}]]
        set y [expr {$y + $row_height}]
    }
    $tie_net setDoNotTouch 1
    lappend spare_clusters [list [expr {$west + $cluster_width / 2.0}] [expr {$bottom + $row_height}]]
    puts [format "spare cluster %s at (%.3f, %.3f) for (%.3f, %.3f)" $prefix $west $bottom {*}$centre]
}

set spare_clusters {}
foreach centre $centres {
    add_cluster $centre
}

# Then one cluster beside the register farthest from every cluster, while
# that register lies more than the reach away
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
        && ![string match spare_* [$inst getName]]} {
        lappend registers [concat [$inst getName] [row_point {*}[centre_of $inst]]]
    }
}
while 1 {
    set farthest {}
    set farthest_distance 0
    foreach register $registers {
        lassign $register name x y
        set nearest 1e9
        foreach cluster $spare_clusters {
            set nearest [expr {min($nearest, hypot($x - [lindex $cluster 0], $y - [lindex $cluster 1]))}]
        }
        if {$nearest > $farthest_distance} {
            set farthest $register
            set farthest_distance $nearest
        }
    }
    if {$farthest_distance <= $spare_reach} {
        break
    }
    puts [format "beside %s, %.1f um from every cluster" [lindex $farthest 0] $farthest_distance]
    add_cluster [lrange $farthest 1 2]
}
global_connect

set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts [format "spare clusters: %d, cells %d, area %.2f um2" [llength $spare_clusters] \
          [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] spare_*]] $spare_area]

save_stage spares
