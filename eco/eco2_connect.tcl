# ============================================================================
# eco2_connect.tcl  eco2 netlist edits on release 1.3's routed top
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

set base_odb   $::env(ECO_BASE_ODB)
set patch_file $::env(ECO_PATCH)
read_db $base_odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Lines: net NAME, spare NAME MASTER {PIN NET ...}, rewire INSTANCE PIN NET
set patch_nets    {}
set patch_spares  {}
set patch_rewires {}
set channel [open $patch_file]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    switch -- [lindex $line 0] {
        net     { lappend patch_nets [lindex $line 1] }
        spare   { lappend patch_spares [lrange $line 1 end] }
        rewire  { lappend patch_rewires [lrange $line 1 end] }
        default { error "patch line not understood: $line" }
    }
}
close $channel

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the routed top"
    }
    return $net
}

set dont_touch_before {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend dont_touch_before [$inst getName]
    }
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# A dont_touch instance refuses a new connection, so each used spare is
# released first.  Every input leaves its cluster's tie net.
set changed [dict create]
foreach name $patch_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "net $name already exists"
    }
    odb::dbNet_create $block $name
    dict set changed $name 1
}

foreach spare $patch_spares {
    lassign $spare name master_name pins
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        error "spare $name of $master_name is not in the routed top"
    }
    if {![$inst isDoNotTouch]} {
        error "spare $name is not dont_touch in the base"
    }
    $inst setDoNotTouch 0
    puts "spare $name: dont_touch cleared"
    dict for {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {![regexp {^spare_\d+_lo$} [$old getName]]} {
                error "spare $name/$pin is on [$old getName], not a tie net"
            }
            dict set changed [$old getName] 1
            set held_net [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $held_net
            puts "spare $name/$pin: off [$old getName]"
        }
        set net [net_named $net_name]
        $iterm connect $net
        dict set changed $net_name 1
        puts "spare $name/$pin: on $net_name"
    }
}

foreach rewire $patch_rewires {
    lassign $rewire inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    dict set changed [$old getName] 1
    $iterm disconnect
    $iterm connect [net_named $net_name]
    dict set changed $net_name 1
    puts "rewire $inst_name/$pin: [$old getName] to $net_name"
}

# Only the used spares may have left dont_touch
set released {}
foreach name $dont_touch_before {
    if {![[$block findInst $name] isDoNotTouch]} {
        lappend released $name
    }
}
set used [lsort [lmap spare $patch_spares {lindex $spare 0}]]
if {[lsort $released] ne $used} {
    error "dont_touch left [llength $released] cells, not the [llength $used] used spares"
}
puts "dont_touch: [llength $dont_touch_before] cells in the base, cleared on the [llength $released] used spares only"

set out [open $build_dir/spares_used.txt w]
puts $out "# spares used by the eco2 patch, written by eco/eco2_connect.tcl"
puts $out "# name kind cluster x_um y_um master"
foreach name $used {
    set inst [$block findInst $name]
    regexp {^spare_(\d+)_([a-z]+)\d+$} $name - cluster kind
    lassign [$inst getLocation] x y
    puts $out [format "%-16s %-6s %s %9.3f %9.3f %s" $name $kind $cluster [microns $x] [microns $y] \
                   [[$inst getMaster] getName]]
}
close $out

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# Every net whose pins changed is routed again from nothing.
set changed_nets [lsort [dict keys $changed]]
foreach name $changed_nets {
    set net [net_named $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "changed nets [llength $changed_nets]: [join $changed_nets { }]"
set out [open $build_dir/changed_nets.txt w]
puts $out "# nets of the eco2 patch whose pins changed, written by eco/eco2_connect.tcl"
puts $out [join $changed_nets "\n"]
close $out

# The DEF carries no property, so the base's hold-buffer marks go to a list
source $flow_dir/report.tcl
set out [open $build_dir/hold_buffers.txt w]
puts $out "# hold buffers of the base, written by eco/eco2_connect.tcl"
foreach inst [$block getInsts] {
    if {[odb::dbIntProperty_find $inst $hold_buffer_property] ne "NULL"} {
        puts $out [$inst getName]
    }
}
close $out

write_db  $build_dir/connect.odb
write_def $build_dir/connect.def
