# spare cells for a metal-only change: the change takes placed spares and rewires them, and adds, removes, moves
# and resizes no cell, fill and taps included
# A spare is free while its name starts with spare_ and no procedure here has taken it. Taking one clears its
# dont_touch and frees its inputs from their tie cell; a tie cell left without loads keeps its place, with its
# output open.
set ::spare_used {}
set ::spare_tie_nets {}
set ::spare_nets {}

proc spare_block {} {
    return [ord::get_db_block]
}

proc spare_kind {inst} {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} kind
    return $kind
}

proc spare_is_tie_net {net} {
    return [expr {$net ne "NULL" && [string match spare_*_tie_*_lo [$net getName]]}]
}

proc spare_free_list {} {
    set free {}
    foreach inst [[spare_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [string match spare_*_tie_* $name] || [dict exists $::spare_used $name]} {
            continue
        }
        lappend free $inst
    }
    return $free
}

# the clock port behind a register's clock pin, through buffers, inverters and clock gates
proc spare_clock_port {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# the free spare of a kind nearest to a point in database units; a kind may be a pattern, as SDFHx*, since the
# repairs may have sized a spare flop; a register may be asked for on a given clock port
proc spare_take {kind x y {purpose ""} {clock ""}} {
    set best NULL
    set best_distance 0
    foreach inst [spare_free_list] {
        if {![string match $kind [spare_kind $inst]]} {
            continue
        }
        if {$clock ne "" && [spare_clock_port $inst] ne $clock} {
            continue
        }
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 70 "no free spare $kind left for $purpose"
    }
    dict set ::spare_used [$best getName] [list [spare_kind $best] $purpose $best_distance]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [spare_is_tie_net $net]} {
            lappend ::spare_tie_nets [$net getName]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch 1
        }
    }
    return $best
}

# the free spare register of a kind within a radius (um) of a point whose clock arrives first at the slow corner,
# for a register that must stand with the port registers' clock arrival
proc spare_take_early {kind x y radius purpose} {
    set reach [expr {$radius * [[spare_block] getDbUnitsPerMicron]}]
    set best NULL
    set best_arrival 0
    foreach inst [spare_free_list] {
        if {![string match $kind [spare_kind $inst]]} {
            continue
        }
        lassign [$inst getLocation] sx sy
        if {abs($sx - $x) + abs($sy - $y) > $reach} {
            continue
        }
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {$best eq "NULL" || $arrival < $best_arrival} {
            set best $inst
            set best_arrival $arrival
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 75 "no free spare $kind within $radius um for $purpose"
    }
    puts "eco: [$best getName] for $purpose, clock at [format %.1f $best_arrival] ps"
    lassign [$best getLocation] bx by
    return [spare_take $kind $bx $by $purpose]
}

proc spare_take_near {kind anchor {purpose ""} {clock ""}} {
    set box [$anchor getBBox]
    return [spare_take $kind [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $purpose $clock]
}

# a net whose pins change, to be routed again
proc spare_touch {net} {
    if {$net ne "NULL"} {
        lappend ::spare_nets [$net getName]
    }
}

proc spare_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 71 "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        spare_touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    spare_touch $net
}

# tie nets left without loads lose their wires, and the tie cell's output is left open
proc spare_close_ties {} {
    foreach name [lsort -unique $::spare_tie_nets] {
        set net [[spare_block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            $net setDoNotTouch 0
            if {$driver ne "NULL"} {
                set tie [$driver getInst]
                $tie setDoNotTouch 0
                $driver disconnect
                $tie setDoNotTouch 1
            }
            odb::dbNet_destroy $net
        } else {
            lappend ::spare_nets $name
        }
    }
}

# a spare buffer in front of one input pin, for hold or for load: the pin moves onto the buffer's output
proc spare_buffer_pin {iterm kind purpose} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set buffer [spare_take $kind [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $purpose]
    set net [$iterm getNet]
    set out [odb::dbNet_create [spare_block] "eco_[$buffer getName]_y"]
    $iterm disconnect
    $iterm connect $out
    spare_connect $buffer A $net
    spare_connect $buffer Y $out
    return $buffer
}

# the mean location of the spares of a site, in database units
proc spare_site_point {site} {
    set xs {}
    set ys {}
    foreach inst [[spare_block] getInsts] {
        if {[string match spare_${site}_* [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        utl::error FLW 72 "no spare site $site"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# repeaters for a long net: its sinks further than far_um from the driver move behind a chain of spare buffers,
# the first beside the driver and each next one at the point given for it ({KIND X Y} in database units)
proc spare_chain {net stages far_um purpose} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        utl::error FLW 73 "[$net getName] has no driver"
    }
    lassign [[$driver getInst] getLocation] dx dy
    set far [expr {$far_um * [[spare_block] getDbUnitsPerMicron]}]
    set sinks {}
    foreach iterm [$net getITerms] {
        # a block's location is its corner, not its pin's
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > $far} {
            lappend sinks $iterm
        }
    }
    if {![llength $sinks]} {
        return $net
    }
    set from $net
    set index 0
    foreach stage $stages {
        lassign $stage kind x y
        set buffer [spare_take $kind $x $y "$purpose, repeater $index"]
        set out [odb::dbNet_create [spare_block] "eco_[$buffer getName]_y"]
        spare_connect $buffer A $from
        spare_connect $buffer Y $out
        set from $out
        incr index
    }
    foreach iterm $sinks {
        set inst [$iterm getInst]
        spare_connect $inst [[$iterm getMTerm] getName] $from
    }
    puts "eco: [llength $sinks] sinks of [$net getName] behind $index repeaters"
    return $from
}

# every net with a changed pin loses its wires, for the router to join them again
proc spare_release_wires {} {
    set names [lsort -unique $::spare_nets]
    set routed 0
    foreach name $names {
        set net [[spare_block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr routed
        }
    }
    puts "eco: [llength $names] nets changed, $routed routed nets to route again"
    return $names
}

# spares taken and left, by kind
proc spare_report {} {
    set taken {}
    set left {}
    foreach name [dict keys $::spare_used] {
        dict incr taken [lindex [dict get $::spare_used $name] 0]
    }
    foreach inst [spare_free_list] {
        dict incr left [spare_kind $inst]
    }
    foreach kind [lsort [dict keys [dict merge $taken $left]]] {
        set t [expr {[dict exists $taken $kind] ? [dict get $taken $kind] : 0}]
        set l [expr {[dict exists $left $kind] ? [dict get $left $kind] : 0}]
        puts "eco spares $kind taken $t left $l"
    }
    puts "eco spares total taken [dict size $::spare_used] left [llength [spare_free_list]]"
}

# a net left without loads by the change loses its driver's pin and is removed; the driver keeps its place with its
# output open, as a spare's is
proc spare_open_if_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            return 0
        }
    }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $driver disconnect
        $inst setDoNotTouch $kept
    }
    odb::dbNet_destroy $net
    return 1
}

# hold on the given register inputs, mended by spare buffers in front of them, on the global routes
proc spare_hold_rounds {iterms margin kind rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -global_routing
        set short {}
        foreach iterm $iterms {
            set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack ne "INF" && $slack < $margin} {
                lappend short [list $iterm $slack]
            }
        }
        puts "eco: hold round $round, [llength $short] register inputs of the change under $margin ps"
        if {![llength $short]} {
            return
        }
        global_route -start_incremental
        foreach entry $short {
            lassign $entry iterm slack
            set buffer [spare_buffer_pin $iterm $kind "hold of [[$iterm getInst] getName]"]
            puts "eco: [$buffer getName] in front of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at [format %.1f $slack] ps"
        }
        spare_release_wires
        global_route -end_incremental
    }
}
