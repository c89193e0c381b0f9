# ============================================================================
# eco2_picture.tcl  The eco2 area with its used spares marked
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

proc names_in {file} {
    set names {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend names [lindex $line 0]
        }
    }
    close $channel
    return $names
}
set used    [names_in $build_dir/spares_used.txt]
set changed [names_in $build_dir/changed_nets.txt]

# Used spares in the first colour, the other spares in the second, the
# changed nets in the third and the register of read-data bit 1 in the fourth
set xs {}
set ys {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $used $name] >= 0} {
        gui::highlight_inst $name 0
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    } elseif {[string match spare_* $name]} {
        gui::highlight_inst $name 1
    }
}
foreach name $changed {
    if {![string match spare_*_lo $name]} {
        gui::highlight_net $name 2
        foreach iterm [[$block findNet $name] getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
}
gui::highlight_inst {u_axi_slave.read_data\[1\]$_DFF_P_} 3

# Cells and the changed wiring only, with 12 um around them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
set margin 12.0
set die [$block getDieArea]
set area [list [expr {max([microns [$die xMin]], [microns [tcl::mathfunc::min {*}$xs]] - $margin)}] \
               [expr {max([microns [$die yMin]], [microns [tcl::mathfunc::min {*}$ys]] - $margin)}] \
               [expr {min([microns [$die xMax]], [microns [tcl::mathfunc::max {*}$xs]] + $margin)}] \
               [expr {min([microns [$die yMax]], [microns [tcl::mathfunc::max {*}$ys]] + $margin)}]]
puts "picture area [join [lmap value $area {format %.1f $value}] { }] um"
file mkdir [file dirname $image]
save_image -area $area -width 1400 $image
gui::hide
