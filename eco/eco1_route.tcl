# ============================================================================
# eco1_route.tcl  ECO eco1 on the routed top of release 1.1
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]
source $flow_dir/report.tcl

set base_odb   $::env(ECO_BASE_ODB)
set base_spef  $::env(ECO_BASE_SPEF)
set patch_file $::env(ECO_PATCH)
set report_dir $build_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
read_db $base_odb
read_corner_views $repair_corners
read_constraints
foreach corner $repair_corners {
    read_spef -corner $corner $base_spef
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
proc fill_cell {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Patch lines: target PIN, net NAME, cell new|buffer NAME MASTER PINS, rewire INSTANCE PIN NET
set patch_targets {}
set patch_nets    {}
set patch_cells   {}
set patch_rewires {}
set channel [open $patch_file]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [lrange $line 1 end]
    switch -- [lindex $line 0] {
        target  { lappend patch_targets {*}$fields }
        net     { lappend patch_nets {*}$fields }
        cell    { lappend patch_cells $fields }
        rewire  { lappend patch_rewires $fields }
        default { error "patch line not understood: $line" }
    }
}
close $channel
set targets [lmap target $patch_targets {get_pins [string map {[ \\[ ] \\]} $target]}]

proc enable_slack {label} {
    global targets report_dir hold_corner setup_corner
    set setup [tcl::mathfunc::min {*}[lmap pin $targets {get_property $pin slack_max}]]
    set hold  [tcl::mathfunc::min {*}[lmap pin $targets {get_property $pin slack_min}]]
    puts [format "%-8s enables: setup %.1f ps at %s, hold %.1f ps at %s" $label $setup $setup_corner $hold $hold_corner]
    report_checks -through $targets -path_delay max -corner $setup_corner -group_path_count 10 \
        -endpoint_path_count 1 -digits 1 -fields {slew cap fanout} > $report_dir/eco1_${label}_setup.rpt
    report_checks -through $targets -path_delay min -corner $hold_corner -group_path_count 10 \
        -endpoint_path_count 1 -digits 1 > $report_dir/eco1_${label}_hold.rpt
}
enable_slack before

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
# The global router follows every edit from here on.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
global_route -start_incremental

# Every net whose pins change is routed again; the rest keep their wires.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc net_named {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the routed top"
    }
    return $net
}

foreach name $patch_nets {
    odb::dbNet_create $block $name
}

set new_cells   {}
set new_buffers {}
foreach cell $patch_cells {
    lassign $cell kind name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    if {$kind eq "buffer"} {
        lappend new_buffers $inst
    } else {
        lappend new_cells $inst
    }
    dict for {pin net_name} $pins {
        set net [net_named $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

foreach rewire $patch_rewires {
    lassign $rewire inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_named $net_name]
}

# Nets left with no pin at all
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
global_connect

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell takes the free run of sites nearest the mean of the placed
# pins on its nets, in the order of the patch, which has every cell after
# its inputs' drivers.  Sites under fill count as free; no start cell moves.
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [dbu $row_height]
set site_step  [dbu $site_width]
set row_offset [expr {[lindex [dict keys $rows] 0] % $row_height}]
set taken      [dict create]

proc row_of {y} {
    global row_height row_offset
    return [expr {$y - (($y - $row_offset) % $row_height)}]
}

proc occupy {x1 y1 x2 y2} {
    global rows row_height taken
    for {set y [row_of $y1]} {$y < $y2} {incr y $row_height} {
        if {[dict exists $rows $y]} {
            dict lappend taken $y [list $x1 $x2]
        }
    }
}

proc release {x1 y} {
    global taken
    set kept {}
    foreach interval [dict get $taken $y] {
        if {[lindex $interval 0] != $x1} {
            lappend kept $interval
        }
    }
    dict set taken $y $kept
}

foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![fill_cell $inst]} {
        set box [$inst getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Free run of a row nearest x for a cell of the given width, or ""
proc nearest_run {y x width} {
    global rows taken site_step
    lassign [dict get $rows $y] row_x1 row_x2 orient
    set intervals [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set best ""
    set edge $row_x1
    foreach interval [concat [lsort -integer -index 0 $intervals] [list [list $row_x2 $row_x2]]] {
        lassign $interval from to
        if {$from - $edge >= $width} {
            set place [expr {min(max($x - $width / 2, $edge), $from - $width)}]
            set place [expr {$row_x1 + (($place - $row_x1) / $site_step) * $site_step}]
            if {$place < $edge} {
                incr place $site_step
            }
            if {$place + $width <= $from} {
                set distance [expr {abs($place + $width / 2 - $x)}]
                if {$best eq "" || $distance < [lindex $best 1]} {
                    set best [list $place $distance $orient]
                }
            }
        }
        set edge [expr {max($edge, $to)}]
    }
    return $best
}

proc place_near_pins {inst} {
    global block rows row_height
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst isPlaced]} {
                lassign [pin_centre $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set width [[$inst getMaster] getWidth]

    set best ""
    set search_rows 20
    set home [row_of $y]
    for {set step 0} {$step <= $search_rows} {incr step} {
        foreach row_y [list [expr {$home - $step * $row_height}] [expr {$home + $step * $row_height}]] {
            if {![dict exists $rows $row_y]} {
                continue
            }
            set run [nearest_run $row_y $x $width]
            if {$run eq ""} {
                continue
            }
            lassign $run place distance orient
            set cost [expr {$distance + abs($row_y + $row_height / 2 - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $place $row_y $orient]
            }
        }
    }
    if {$best eq ""} {
        error "no free sites within $search_rows rows of [$inst getName]"
    }
    lassign $best cost place row_y orient
    $inst setOrient $orient
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED
    occupy $place $row_y [expr {$place + $width}] [expr {$row_y + $row_height}]
    puts [format "placed %-16s %-22s at %8.3f %8.3f, %5.2f um from its aim" [$inst getName] \
              [[$inst getMaster] getName] [microns $place] [microns $row_y] [microns $cost]]
}

# Buffers of the base nets' new loads go last, among their loads.
foreach inst $new_cells {
    place_near_pins $inst
}
foreach inst $new_buffers {
    place_near_pins $inst
}
set new_cells [concat $new_cells $new_buffers]

# ----------------------------------------------------------------------------
# Fill, routing and extraction
# ----------------------------------------------------------------------------
# Fill under the given cells is taken out and the rest of each gap filled
# again; no start cell may have moved.
proc settle {insts} {
    global block start_places fill_cells
    set places [lmap inst $insts {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set removed 0
    foreach inst [$block getInsts] {
        if {![fill_cell $inst]} {
            continue
        }
        set box [$inst getBBox]
        foreach place $places {
            lassign $place x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }

    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name] && ![fill_cell $inst]} {
            lassign [dict get $start_places $name] x y orient
            if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y
                || [$inst getOrient] ne $orient} {
                puts "moved: $name"
                incr moved
            }
        }
    }
    if {$moved > 0} {
        error "$moved start cells moved"
    }

    set before [llength [$block getInsts]]
    filler_placement -prefix ECO1_FILL_ $fill_cells
    global_connect
    check_placement -verbose
    puts "fill cells taken out: $removed, put back: [expr {[llength [$block getInsts]] - $before}]"
}

# The changed nets lose their wires and are routed again; the others keep theirs.
proc route_changed {} {
    global block touched report_dir route_end_iter min_signal_layer max_signal_layer
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "nets routed again: [dict size $touched]"

    detailed_route -output_drc $report_dir/eco1_route_drc.rpt -droute_end_iter $route_end_iter \
        -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
    check_antennas -report_file $report_dir/eco1_antennas.rpt

    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted] > 0} {
        error "[llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
    }
}

proc extract {} {
    global build_dir rc_rules repair_corners
    extract_parasitics -ext_model_file $rc_rules
    write_spef $build_dir/final.spef
    foreach corner $repair_corners {
        read_spef -corner $corner $build_dir/final.spef
    }
}

settle $new_cells
route_changed
extract
enable_slack routed

# ----------------------------------------------------------------------------
# Timing repair of the new cells
# ----------------------------------------------------------------------------
# Every start cell is held, so repair may size the new cells and buffer the
# nets that they drive or load, on extracted parasitics.  Cells that it adds
# or resizes are placed by the same search, and their nets routed again.
set frozen_cells [get_cells [dict keys $start_places]]
set masters [dict create]
foreach inst $new_cells {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set touched [dict create]
global_route -start_incremental
# Repair runs only where a check fails, because even a repair with nothing
# to do strips the wires of the nets that it looked at.  The session is at
# the implementation grade, 1.0 GHz, whose setup is the tighter; hold does
# not depend on the grade.
set_dont_touch $frozen_cells
if {[worst_slack -max -corner $setup_corner] < 0} {
    repair_timing -setup -setup_margin 0
}
if {[worst_slack -min -corner $hold_corner] < 0} {
    repair_timing -hold -hold_margin 0
}
unset_dont_touch $frozen_cells

set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] || [string match ECO1_FILL_* $name]} {
        continue
    }
    if {![dict exists $masters $name]} {
        lappend repaired $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lassign [$inst getLocation] x y
        release $x $y
        lappend repaired $inst
    }
}
foreach inst $repaired {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    place_near_pins $inst
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        touch $net
    }
}
puts "repair of the new cells: [llength $repaired] cells added or resized, [dict size $touched] nets to route"
if {[llength $repaired] > 0} {
    settle $repaired
}
if {[dict size $touched] > 0} {
    route_changed
    extract
} else {
    global_route -end_incremental
}

enable_slack after

report_stage eco1
save_stage final
