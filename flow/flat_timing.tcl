# ============================================================================
# flat_timing.tcl  Top timed flat through every routed slice
# ============================================================================

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_file {path what} {
    if {![file exists $path]} {
        error "$what $path is missing"
    }
}

# Value on the first line of a report that matches pattern
proc report_number {command pattern} {
    with_output_to_variable text $command
    foreach line [split $text "\n"] {
        if {[regexp -- $pattern $line -> value]} {
            return $value
        }
    }
    error "no line of '$command' matches '$pattern':\n$text"
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir   $project_dir/build
set view_dir    [setting_from_env VIEW_DIR $build_dir/view]
set mode        [setting_from_env FLAT_MODE func]
set corner      [setting_from_env TIMING_CORNER SS]
set path_count  [setting_from_env FLAT_PATHS 5]

switch -- $corner {
    SS      { set side max; set check setup }
    FF      { set side min; set check hold }
    default { error "corner $corner has no check, use SS or FF" }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Cells and fakeram only.  The slices are timed from their own netlists, so
# their timing model must not be read.
set libs [lsort [glob -nocomplain $view_dir/lib/$corner/*.lib]]
if {[llength $libs] == 0} {
    error "no Liberty in $view_dir/lib/$corner"
}
foreach lib $libs {
    if {[string match rdv_slice* [file tail $lib]]} {
        error "slice timing model $lib is among the cell views"
    }
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
set slice_netlist [setting_from_env SLICE_NETLIST $build_dir/rdv_slice/final.v]
set top_netlist   [setting_from_env TOP_NETLIST   $build_dir/rdv_top/final.v]
need_file $slice_netlist "slice netlist"
need_file $top_netlist   "top netlist"
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier rdv_top

set slices [lsort [lmap cell [get_cells -filter "ref_name == rdv_slice" *] {get_full_name $cell}]]
if {[llength $slices] == 0} {
    error "rdv_top holds no rdv_slice instance"
}
puts "slices [llength $slices]: $slices"

# Without LEF, a cell missing from the Liberty becomes an empty box that
# timing passes by.  Only physical cells may be left so.
set boxes {}
foreach cell [get_cells -hierarchical *] {
    dict incr boxes [get_property $cell ref_name]
}
foreach master [lsort [dict keys $boxes]] {
    if {$master eq "rdv_slice" || [llength [get_lib_cells -quiet */$master]] > 0} {
        continue
    }
    if {![regexp {^(DECAPx[0-9]+|FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL)$} $master]} {
        error "$master ([dict get $boxes $master] instances) has no timing view"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set top_spef   [setting_from_env TOP_SPEF   $build_dir/rdv_top/final.spef]
set slice_spef [setting_from_env SLICE_SPEF $build_dir/rdv_slice/final.spef]
need_file $top_spef   "top parasitics"
need_file $slice_spef "slice parasitics"
read_spef $top_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Parasitics are read first, so the port budgets are tied to the routed tree.
set constraints_dir [setting_from_env CONSTRAINTS_DIR $project_dir/constraints]
set sdc_file        $constraints_dir/rdv_top.$mode.sdc
need_file $sdc_file "constraints"
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Flat, the mean arrival is taken over the slice registers too, so the
# reference pins can differ from those of the top on the slice model.
foreach clock [all_clocks] {
    set reference [dict get [at_mean_arrival [get_name $clock]] -reference_pin]
    puts "port reference of [get_name $clock]: [get_full_name $reference]"
}

# The fakeram views are typical only, and the slice constraints derate them
# at every corner.  The top constraints see no macro, so the factors are
# taken from the slice constraints of the same mode.
set slice_sdc $constraints_dir/rdv_slice.$mode.sdc
need_file $slice_sdc "slice constraints"
set stream [open $slice_sdc r]
set slice_text [read $stream]
close $stream
set fakeram [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
foreach edge {early late} {
    set pattern [format {^set_timing_derate\s+-%s\s+([0-9.]+)\s+-cell_delay\s+\$fakeram\s*$} $edge]
    if {![regexp -line $pattern $slice_text -> factor]} {
        error "no $edge fakeram derate in $slice_sdc"
    }
    set_timing_derate -$edge $factor -cell_delay $fakeram
    puts "fakeram $edge derate $factor"
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without parasitics counts against the run only where its net
# has a load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation report not understood:\n$annotation"
}
set unannotated [expr {$unannotated + $partial}]
set unannotated_loaded 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        if {$unannotated_loaded < 20} {
            puts "unannotated driver with loads: $name"
        }
        incr unannotated_loaded
    } else {
        puts "unannotated driver without loads: $name"
    }
}
puts "unannotated drivers $unannotated, with loads $unannotated_loaded"

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# check_setup prints nothing when every endpoint is constrained.
with_output_to_variable constraint_check {check_setup -verbose -unconstrained_endpoints}
puts $constraint_check
if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoints?} $constraint_check -> unconstrained]} {
    puts "unconstrained endpoints $unconstrained"
} elseif {[string match -nocase *unconstrained* $constraint_check]} {
    error "unconstrained endpoint report not understood:\n$constraint_check"
} else {
    set unconstrained 0
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 2

set worst   [report_number [list report_worst_slack -$side -digits 2] {^worst slack.*\s(-?[0-9.]+)$}]
set total   [report_number [list report_tns -$side -digits 2] {^tns.*\s(-?[0-9.]+)$}]
set failing [sta::endpoint_violation_count $side]
puts [format "flat_timing mode %s corner %s check %s wns %s tns %s failing %d unconstrained %d unannotated %d loaded %d" \
          $mode $corner $check $worst $total $failing $unconstrained $unannotated $unannotated_loaded]
