# ============================================================================
# spare_picture.tcl  Routed level with its spare cells marked
# ============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

set image [setting_from_env PICTURE_FILE $project_dir/doc/images/${design}_spares.png]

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

# Spares in the first colour, registers in the second
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        gui::highlight_inst $name 0
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        gui::highlight_inst $name 1
    }
}

# Cells only, without wires, fill or supply
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
file mkdir [file dirname $image]
set die [$block getDieArea]
save_image -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \
    -width 1800 $image
gui::hide
