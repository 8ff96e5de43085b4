foreach library $::env(PORT_LIBS) {
    read_liberty $library
}

# routed top with its parasitics, from its database or its netlist, or its timing model as the one instance of a wrapper
if {[info exists ::env(PORT_MODEL)]} {
    read_liberty $::env(PORT_MODEL)
    set directions {}
    set bits {}
    foreach pin [get_lib_pins flc_top/*] {
        regexp {^([^\[]+)(?:\[(\d+)\])?$} [get_name $pin] -> name bit
        dict set directions $name [get_property $pin direction]
        if {$bit ne ""} {
            dict lappend bits $name $bit
        }
    }
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
        set range ""
        if {[dict exists $bits $name]} {
            set indices [lsort -integer [dict get $bits $name]]
            set range "\[[lindex $indices end]:[lindex $indices 0]\] "
        }
        lappend declarations "    $direction $range$name;"
        lappend connections "        .$name\($name\)"
    }
    set wrapper [file join $::env(PORT_WORK) flc_top_wrapper.v]
    set channel [open $wrapper w]
    puts $channel "module flc_top_wrapper ([join [dict keys $directions] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "    flc_top u_top (\n[join $connections ,\n]\n    );"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design flc_top_wrapper
} elseif {[info exists ::env(PORT_NETLIST)]} {
    read_verilog $::env(PORT_NETLIST)
    link_design flc_top
    read_spef $::env(PORT_SPEF)
} else {
    read_db $::env(PORT_ODB)
    read_spef $::env(PORT_SPEF)
}

# budgets from the mean register arrival, as sign-off reads them, or from the clock edge at the pin
if {$::env(PORT_FRAME) eq "mean"} {
    set ::clock_tree_built 1
}
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# a load set after the parasitics is timed wrongly until they are read again
if {![info exists ::env(PORT_MODEL)]} {
    read_spef $::env(PORT_SPEF)
}

# port groups by the constraints' own lists
set side [expr {$::env(PORT_CHECK) eq "setup" ? "max" : "min"}]
set figures [open $::env(PORT_FIGURES) w]
foreach {group direction} {
    west_in from
    west_out to
    east_in from
    east_out to
    ring_in from
    ring_out to
} {
    set paths [find_timing_paths -$direction [set ::$group] -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "FAIL no timed path $direction the ports of $group"
        exit 1
    }
    set worst [lindex $paths 0]
    set line [format "%s %.2f %s %s" $group [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    puts $figures $line
    puts "slack $line"
}
close $figures

# worst slack of each group from a figures file
proc read_figures {path} {
    set figures {}
    set channel [open $path]
    foreach line [split [string trim [read $channel]] \n] {
        dict set figures [lindex $line 0] [lindex $line 1]
    }
    close $channel
    return $figures
}

# model against the routed top
# the wrapper holds none of the top's registers, so it counts the budgets from the clock edge at the pin, and its
# slack is moved by the routed top's own offset between that frame and the mean register arrival
if {[info exists ::env(PORT_ROUTED)]} {
    lassign $::env(PORT_ROUTED) mean_path edge_path
    set routed [read_figures $mean_path]
    set edge [read_figures $edge_path]
    set model [read_figures $::env(PORT_FIGURES)]
    set failed 0
    foreach group [dict keys $model] {
        set offset [expr {[dict get $routed $group] - [dict get $edge $group]}]
        set moved [expr {[dict get $model $group] + $offset}]
        set difference [expr {$moved - [dict get $routed $group]}]
        puts [format "views %-8s %-5s %-2s model %+9.2f routed %+9.2f difference %+6.2f offset %+8.2f" $group \
            $::env(PORT_CHECK) $::env(PORT_CORNER) $moved [dict get $routed $group] $difference $offset]
        if {abs($difference) > $::env(PORT_BOUND)} {
            puts "FAIL $group $::env(PORT_CHECK) model slack [format %+.2f $moved] ps against [format %+.2f [dict get $routed $group]] ps routed"
            set failed 1
        }
    }
    if {$failed} {
        exit 1
    }
    puts "PASS model port slacks within $::env(PORT_BOUND) ps of the routed top, $::env(PORT_CHECK) at $::env(PORT_CORNER)"
}

# the same top under other constraints, group by group
if {[info exists ::env(PORT_SAME)]} {
    set reference [read_figures $::env(PORT_SAME)]
    set failed 0
    dict for {group slack} [read_figures $::env(PORT_FIGURES)] {
        set difference [expr {$slack - [dict get $reference $group]}]
        puts [format "sdc %-8s %-5s %-2s standalone %+9.2f project %+9.2f difference %+6.2f" $group \
            $::env(PORT_CHECK) $::env(PORT_CORNER) $slack [dict get $reference $group] $difference]
        if {abs($difference) > $::env(PORT_BOUND)} {
            puts "FAIL $group $::env(PORT_CHECK) slack [format %+.2f $slack] ps with [file tail $::env(PORT_SDC)] against [format %+.2f [dict get $reference $group]] ps"
            set failed 1
        }
    }
    if {$failed} {
        exit 1
    }
    puts "PASS [file tail $::env(PORT_SDC)] gives the port slacks of the project's constraints within $::env(PORT_BOUND) ps, $::env(PORT_CHECK) at $::env(PORT_CORNER)"
}
