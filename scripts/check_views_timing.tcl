# ============================================================================
# check_views_timing.tcl  A level's LEF and Liberty in a bare wrapper
# ============================================================================
# The session reads nothing of the flow: only the kit's technology LEF and
# the hand-off views, as chip integration would.

set block    $::env(BLOCK)
set corner   $::env(TIMING_CORNER)
set view_dir $::env(VIEWS_DIR)
set work_dir $::env(WORK_DIR)
set tech_lef $::env(TECH_LEF)

set lef_file $view_dir/$block.lef
set lib_file $view_dir/${block}_$corner.lib
set sdc_file $view_dir/$block.func.sdc
foreach file [list $tech_lef $lef_file $lib_file $sdc_file] {
    if {![file exists $file]} {
        puts "FAIL  $file is missing"
        exit 1
    }
}
file mkdir $work_dir
set failures 0

proc fail {text} {
    global failures
    puts "FAIL  $text"
    incr failures
}

# ----------------------------------------------------------------------------
# Ports of the LEF against the Liberty
# ----------------------------------------------------------------------------
# The LEF's directions are taken before the Liberty is read, since reading
# it sets the master's directions to its own.
read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
    puts "FAIL  $lef_file has no macro $block"
    exit 1
}
set lef_ports [dict create]
set supply_pins {}
foreach mterm [$master getMTerms] {
    set use [$mterm getSigType]
    if {$use in {POWER GROUND}} {
        lappend supply_pins "[$mterm getName] $use"
        continue
    }
    dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
}

read_liberty $lib_file

set lib_cell [get_lib_cells -quiet */$block]
if {[llength $lib_cell] != 1} {
    puts "FAIL  $lib_file has no cell $block"
    exit 1
}
set lib_name [get_name [$lib_cell liberty_library]]
set lib_ports [dict create]
set clock_pins {}
foreach pin [get_lib_pins $lib_name/$block/*] {
    set name [get_name $pin]
    dict set lib_ports $name [get_property $pin direction]
    if {[get_property $pin is_clock]} {
        lappend clock_pins $name
    }
}

foreach name [dict keys $lef_ports] {
    if {![dict exists $lib_ports $name]} {
        fail "$name is in the LEF, not in the Liberty"
    } elseif {[dict get $lef_ports $name] ne [dict get $lib_ports $name]} {
        fail "$name is [dict get $lef_ports $name] in the LEF, [dict get $lib_ports $name] in the Liberty"
    }
}
foreach name [dict keys $lib_ports] {
    if {![dict exists $lef_ports $name]} {
        fail "$name is in the Liberty, not in the LEF"
    }
}
if {[lsort $supply_pins] ne {{VDD POWER} {VSS GROUND}}} {
    fail "supply pins of the LEF are [lsort $supply_pins], not VDD and VSS"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The clocks are those that the level's own constraints create on its ports.
set stream [open $sdc_file r]
set sdc_text [read $stream]
close $stream
set clock_periods [dict create]
# A period may name a variable of the grades file beside the constraints,
# read at the grade in GRADE or, without it, at the implementation grade.
set grades_file $view_dir/grades.sdc
if {[file exists $grades_file]} {
    source $grades_file
}
foreach {-> name period port} [regexp -all -inline -line \
        {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]} $sdc_text] {
    if {[catch {subst -nocommands -nobackslashes $period} value] || ![string is double -strict $value]} {
        fail "period '$period' of clock $name in $sdc_file is no number"
        continue
    }
    dict set clock_periods $port $value
}
if {[dict size $clock_periods] == 0} {
    fail "$sdc_file creates no clock on a port"
}
if {[lsort $clock_pins] ne [lsort [dict keys $clock_periods]]} {
    fail "clock pins of the Liberty are {[lsort $clock_pins]}, the constraints clock {[lsort [dict keys $clock_periods]]}"
}

# ----------------------------------------------------------------------------
# Arcs of the model
# ----------------------------------------------------------------------------
set role_count [dict create]
set port_roles [dict create]
set examples [dict create]
foreach arc_set [$lib_cell timing_arc_sets] {
    set role [$arc_set role]
    set from [get_name [$arc_set from]]
    set to   [get_name [$arc_set to]]
    dict incr role_count $role
    dict lappend port_roles $to $role
    if {![dict exists $examples $role]} {
        dict set examples $role "$from -> $to"
    }
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
# Every port of the block is wired to a wrapper port of the same name, bus
# by bus.
set buses [dict create]
foreach name [lsort [dict keys $lef_ports]] {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        dict lappend buses $base $index
    } else {
        dict set buses $name {}
    }
}
set wrapper_file $work_dir/${block}_wrapper.v
set stream [open $wrapper_file w]
puts $stream "module ${block}_wrapper ([join [dict keys $buses] {, }]);"
foreach base [dict keys $buses] {
    set bits [dict get $buses $base]
    set name [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $stream "  [dict get $lef_ports $name] $range$base;"
}
set connections [lmap base [dict keys $buses] {string cat "." $base "(" $base ")"}]
puts $stream "  $block u_block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

read_verilog $wrapper_file
link_design ${block}_wrapper
set inst [[ord::get_db_block] findInst u_block]
if {$inst eq "NULL" || [[$inst getMaster] getName] ne $block} {
    puts "FAIL  the wrapper does not link to $block"
    exit 1
}
set open_pins 0
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_pins
    }
}
if {$open_pins} {
    fail "$open_pins pins of u_block are left open in the wrapper"
}

# ----------------------------------------------------------------------------
# Timing run
# ----------------------------------------------------------------------------
# Any clock serves as the port reference: the question is only whether a
# path is timed at all.
foreach port [dict keys $clock_periods] {
    create_clock -name $port -period [dict get $clock_periods $port] [get_ports $port]
}
set reference [lindex [dict keys $clock_periods] 0]
set data_inputs  [lmap name [dict keys $lef_ports] {
    expr {[dict get $lef_ports $name] eq "input" && ![dict exists $clock_periods $name] ? $name : [continue]}
}]
set data_outputs [lmap name [dict keys $lef_ports] {
    expr {[dict get $lef_ports $name] eq "output" ? $name : [continue]}
}]
set_input_delay 0 -clock $reference [get_ports $data_inputs]
set_output_delay 0 -clock $reference [get_ports $data_outputs]

# Latest or earliest arrival over the worst path of each clock, or - where
# no path is timed
proc worst_arrival {delay args} {
    set arrivals [lmap path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
        get_property [lindex [get_property $path points] end] arrival
    }]
    if {[llength $arrivals] == 0} {
        return -
    }
    return [format %.1f [tcl::mathfunc::$delay {*}$arrivals]]
}

# The table keeps each output's arrivals for the comparison of the corners.
set table_file $work_dir/${block}_$corner.ports.tsv
set stream [open $table_file w]
puts $stream "port\tdirection\tarcs\ttimed_max\ttimed_min\tarrival_max\tarrival_min"
foreach name [lsort -dictionary [dict keys $lef_ports]] {
    set direction [dict get $lef_ports $name]
    set roles [expr {[dict exists $port_roles $name] ? [lsort -unique [dict get $port_roles $name]] : {}}]
    if {[dict exists $clock_periods $name]} {
        set arrivals {- -}
        set timed {- -}
    } else {
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set arrivals [lmap delay {max min} {worst_arrival $delay $side [get_ports $name]}]
        set timed [lmap arrival $arrivals {expr {$arrival ne "-"}}]
        if {$direction eq "input"} {
            set arrivals {- -}
        }
    }
    puts $stream "$name\t$direction\t[join $roles ,]\t[join $timed \t]\t[join $arrivals \t]"
}
close $stream

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set count_in  [llength [lmap value [dict values $lef_ports] {expr {$value eq "input" ? 1 : [continue]}}]]
set count_out [llength [lmap value [dict values $lef_ports] {expr {$value eq "output" ? 1 : [continue]}}]]
puts [format "views %-9s %s  LEF %d pins (%d in, %d out, %d supply), Liberty %d pins, clocks %s" \
          $block $corner [expr {[dict size $lef_ports] + [llength $supply_pins]}] $count_in $count_out \
          [llength $supply_pins] [dict size $lib_ports] [join [lsort $clock_pins] ,]]
foreach role [lsort [dict keys $role_count]] {
    puts [format "arcs  %-9s %s  %-22s %4d  e.g. %s" $block $corner $role [dict get $role_count $role] \
              [dict get $examples $role]]
}

# Output arrivals with ideal clocks show which corner the model holds.
foreach delay {max min} {
    set path [find_timing_paths -to [get_ports $data_outputs] -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $path] == 0} {
        fail "no $delay path to an output"
        continue
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts [format "arcs  %-9s %s  %s clock to output    %7.1f ps at %s" $block $corner $delay $arrival \
              [get_full_name [get_property $path endpoint]]]
}

if {$failures} {
    puts "FAIL  $block $corner: $failures faults in the LEF and Liberty"
    exit 1
}
set grade_note [expr {[info exists ::env(GRADE)] ? " at grade $::env(GRADE)" : ""}]
puts "pass  $block $corner$grade_note: LEF and Liberty agree, wrapper linked, port table in $table_file"
exit 0
