# ============================================================================
# eco2_final.tcl  Database, netlist and parasitics of the eco2 top
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

read_physical_views
read_def $build_dir/final.def
set block [ord::get_db_block]

# A DEF carries no dont_touch: the spares that the patch left unused get it
# back, as in the base database.
set used [dict create]
set channel [open $build_dir/spares_used.txt]
foreach line [split [read $channel] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        dict set used [lindex $line 0] 1
    }
}
close $channel
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_\d+_[a-z]+\d+$} $name] && ![regexp {_flop\d+$} $name] && ![dict exists $used $name]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_lo$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "dont_touch set on $kept unused spare gates, [dict size $used] used spares left free"

# The base's hold-buffer marks, which the DEF does not carry
source $flow_dir/report.tcl
set marked 0
set channel [open $build_dir/hold_buffers.txt]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set inst [$block findInst $line]
    if {$inst eq "NULL"} {
        error "hold buffer $line of the base is not in the ECO top"
    }
    odb::dbIntProperty_create $inst $hold_buffer_property 1
    incr marked
}
close $channel
puts "hold buffers marked again: $marked"

write_db      $build_dir/final.odb
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_corner_views $repair_corners
read_constraints
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
