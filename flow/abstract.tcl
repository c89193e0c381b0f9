# ============================================================================
# abstract.tcl  Abstract and timing model of either level
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

# Stages from the clock tree on carry a propagated clock, so the model holds
# the tree's insertion delay as the clock pin's tree path.
set ::clock_tree_built [expr {$abstract_stage ni {floorplan pdn scan_swap global_place scan_stitch spares detail_place}}]
read_db $build_dir/$abstract_stage.odb

# The top's model of a corner is timed on the slice's model of that corner.
set slice_lib [regsub {_[A-Z]+\.lib$} $slice_lib _$timing_corner.lib]
read_timing_views

# The constraints leave out the port drivers under timing_view, since the
# model would count them into every arc; the top gives its own.
set timing_view 1
read_constraints

# Parasitics
set spef $build_dir/$abstract_stage.spef
if {$abstract_stage eq "final"} {
    if {![file exists $spef]} {
        error "extracted parasitics $spef are missing"
    }
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Each corner's model is written in a session of its own, since a session
# with several corners gives the fast model the slow clock-to-output. The
# abstract is written in the SS session alone.
write_timing_model -library_name ${design}_$timing_corner -cell_name $design \
    $build_dir/${design}_$timing_corner.lib
if {$timing_corner ne "SS"} {
    exit 0
}
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef

# ----------------------------------------------------------------------------
# Supply layers of the abstract
# ----------------------------------------------------------------------------
# The abstract blocks every layer in use over the whole die. Above the
# signal layers only the grid is drawn, so there it blocks the grid's own
# shapes instead, less the supply pins, and the next level may route and
# strap between them.
set block     [ord::get_db_block]
set tech      [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]

set supply_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend supply_layers [$layer getName]
    }
}

# Pin shapes by layer
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_boxes [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc inside_any {rect boxes} {
    lassign $rect x1 y1 x2 y2
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 >= $bx1 && $y1 >= $by1 && $x2 <= $bx2 && $y2 <= $by2} {
            return 1
        }
    }
    return 0
}

# Straps first, then via landings that no strap covers
set supply_rects [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    set wires {}
    set landings {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach shape [$sbox getViaBoxes] {
                    set name [[$shape getTechLayer] getName]
                    if {$name in $supply_layers} {
                        lappend landings $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            } else {
                set name [[$sbox getTechLayer] getName]
                if {$name in $supply_layers} {
                    lappend wires $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    foreach {name rect} [concat $wires $landings] {
        set covered [concat [expr {[dict exists $pin_boxes $name] ? [dict get $pin_boxes $name] : {}}] \
                            [expr {[dict exists $supply_rects $name] ? [dict get $supply_rects $name] : {}}]]
        if {![inside_any $rect $covered]} {
            dict lappend supply_rects $name $rect
        }
    }
}

# Rewrite the OBS entries of the supply layers
set lef_file $build_dir/$design.lef
set stream [open $lef_file r]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream

set dbu [$block getDbUnitsPerMicron]
proc lef_number {value dbu} {
    set text [format %.4f [expr {$value / double($dbu)}]]
    return [string trimright [string trimright $text 0] .]
}

set output {}
set in_obs 0
set skipping 0
foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$line eq "  OBS"} {
        set in_obs 1
    } elseif {$in_obs && $line eq "  END"} {
        foreach name $supply_layers {
            if {![dict exists $supply_rects $name]} {
                continue
            }
            lappend output "    LAYER $name ;"
            foreach rect [lsort -unique [dict get $supply_rects $name]] {
                lappend output "     RECT  [join [lmap value $rect {lef_number $value $dbu}]] ;"
            }
        }
        set in_obs 0
        set skipping 0
    } elseif {$in_obs && $word eq "LAYER"} {
        set skipping [expr {[lindex [string trim $line] 1] in $supply_layers}]
    }
    if {!($in_obs && $skipping)} {
        lappend output $line
    }
}

set stream [open $lef_file w]
puts $stream [join $output "\n"]
close $stream
foreach name $supply_layers {
    set count [expr {[dict exists $supply_rects $name] ? [llength [dict get $supply_rects $name]] : 0}]
    puts "abstract: $name blocked by $count supply shapes"
}
