# ============================================================================
# check_views_spef.tcl  A level's netlist and parasitics at one corner
# ============================================================================
# The cells take the approved-cell view of the kit that the views' own
# set-up script writes, and the top's slices take the slice's model.

set block    $::env(BLOCK)
set corner   $::env(TIMING_CORNER)
set view_dir $::env(VIEWS_DIR)
set kit_dir  $::env(KIT_VIEW)

set netlist $view_dir/$block.v
set spef    $view_dir/${block}_$corner.spef
set libs    [lsort [glob -nocomplain $kit_dir/lib/$corner/*.lib]]
if {[llength $libs] == 0} {
    puts "FAIL  no Liberty of corner $corner in $kit_dir/lib/$corner"
    exit 1
}
if {$block ne "rdv_slice"} {
    lappend libs $view_dir/rdv_slice_$corner.lib
}
foreach file [list $netlist $spef {*}$libs] {
    if {![file exists $file]} {
        puts "FAIL  $file is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $block

# A cell without a timing view becomes an empty box that timing passes by,
# so only fill, decap and tap cells may be left so.
set boxes [dict create]
foreach cell [get_cells *] {
    dict incr boxes [get_property $cell ref_name]
}
set failures 0
foreach master [lsort [dict keys $boxes]] {
    if {[llength [get_lib_cells -quiet */$master]] == 0
            && ![regexp {^(DECAPx[0-9]+|FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL)$} $master]} {
        puts "FAIL  $block $corner: $master ([dict get $boxes $master] instances) has no timing view"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {[catch {read_spef $spef} message]} {
    puts "FAIL  $block $corner: $spef cannot be read: $message"
    exit 1
}

# Open outputs, such as those of the spare cells, have no parasitics, and
# count only where their net has a load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL  $block $corner: annotation report not understood"
    puts $annotation
    exit 1
}
set loaded {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] > 1
            || [llength [get_ports -quiet -of_objects $net]] > 0} {
        lappend loaded $name
    }
}
foreach name [lrange $loaded 0 9] {
    puts "FAIL  $block $corner: driver $name has a load and no parasitics in $spef"
}
if {[llength $loaded] > 10} {
    puts "FAIL  $block $corner: [expr {[llength $loaded] - 10}] more drivers with a load and no parasitics"
}
if {$partial > 0} {
    puts "FAIL  $block $corner: $partial drivers are only partly annotated in $spef"
}
incr failures [expr {[llength $loaded] + $partial}]

puts [format "spef  %-9s %s  %d nets, %d cells, %d drivers without parasitics, %d of them loaded" \
          $block $corner [llength [get_nets *]] [llength [get_cells *]] [expr {$unannotated + $partial}] \
          [llength $loaded]]
if {$failures} {
    puts "FAIL  $block $corner: $failures faults in the netlist and parasitics"
    exit 1
}
puts "pass  $block $corner: $spef annotates every loaded driver of $netlist"
exit 0
