# ============================================================================
# eco1_picture.tcl  Picture of the ECO's cells beside the counters
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

set image $::env(PICTURE_FILE)
read_physical_views
read_def $build_dir/final.def

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# Area around the new cells
set boxes {}
foreach inst [$block getInsts] {
    if {[string match eco1_cell_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set margin 6.0
set x1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]
set y1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}]
set x2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}]
set y2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]

# New cells in the first colour, the counters' clock gates in the second
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco1_cell_* $name]} {
        gui::highlight_inst $name 0
    } elseif {[string match u_counters.g_word*_gate.u_icg $name]} {
        gui::highlight_inst $name 1
    }
}
# Cells and the new cells' wires only, without fill or supply
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
file mkdir [file dirname $image]
save_image -area [list $x1 $y1 $x2 $y2] -width 1400 $image
gui::hide
