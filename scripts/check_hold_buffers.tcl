# ============================================================================
# check_hold_buffers.tcl  Hold buffer share of a routed level
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]
source $flow_dir/report.tcl

set odb_file [setting_from_env CHECK_ODB $build_dir/final.odb]
if {![file exists $odb_file]} {
    puts "FAIL  no routed database at $odb_file"
    exit 1
}
read_db $odb_file

set limit [setting_from_env HOLD_BUFFER_LIMIT $hold_buffer_limit]
lassign [cell_areas] cells hold
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbIntProperty_find $inst $hold_buffer_property] ne "NULL"} {
        incr buffers
    }
}
set share [expr {$cells > 0 ? 100.0 * $hold / $cells : 0.0}]
puts [format "layout %s: cell area %.1f um2, %d hold buffers of %.1f um2" $odb_file $cells $buffers $hold]

# Hold repair always adds buffers on this design, so a database without any
# marked ones has lost the marking and cannot be judged.
if {$cells <= 0 || $buffers == 0} {
    puts "FAIL  no cells or no marked hold buffers in $odb_file"
    exit 1
}
if {$share < $limit} {
    puts [format "pass  hold buffers %.2f %% of cell area, under %.1f %%" $share $limit]
    exit 0
}
puts [format "FAIL  hold buffers %.2f %% of cell area, limit %.1f %%" $share $limit]
exit 1
