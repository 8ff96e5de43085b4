# spare cells, placed after global placement beside the sites of the level's spare plan
# SPARE_PLAN names a Tcl file that sets ::spare_sites, a list of sites, each {NAME ANCHORS KINDS}:
#   ANCHORS  instance names, pin:PORT, or pin:INSTANCE/PIN for a block's pin, whose mean location is the site
#   KINDS    MASTER COUNT pairs; a flop's master carries its clock port, as SDFHx1@clk
# Combinational spares and their tie cells are kept from the repairs (dont_touch), and every input is tied low
# through a tie cell of the site, at most SPARE_TIE_FANOUT inputs a tie cell. Outputs are left open.
# Spare flops stay free, since the tree builder stops on a dont_touch sink. They take the clock leaf and scan
# enable of the nearest ungated scan flop of their clock and join its chain just ahead of it (SDFH), or stay out
# of the chains (DFFHQN); their data input is tied low. Every spare is named spare_SITE_MASTER_N.
# the flow sources a hook inside a procedure, so the names that the procedures share are global
global spare_sites spare_sites_text spare_block spare_db spare_dbu spare_tie_fanout spare_scan_flops
source $::env(SPARE_PLAN)

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_tie_fanout [expr {[info exists ::env(SPARE_TIE_FANOUT)] ? $::env(SPARE_TIE_FANOUT) : 8}]

proc spare_find_inst {name} {
    set inst [$::spare_block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::spare_block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 60 "spare plan: no instance $name"
    }
    return $inst
}

# a block's pin, moved 3 um off the block's edge into the rows
proc spare_block_pin_point {name} {
    set slash [string last / $name]
    set inst [spare_find_inst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        utl::error FLW 64 "spare plan: no pin $name"
    }
    set pin [$iterm getBBox]
    set block [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set off [expr {3 * $::spare_dbu}]
    set edges [list [list [expr {$x - [$block xMin]}] [expr {[$block xMin] - $off}] $y] \
        [list [expr {[$block xMax] - $x}] [expr {[$block xMax] + $off}] $y] \
        [list [expr {$y - [$block yMin]}] $x [expr {[$block yMin] - $off}]] \
        [list [expr {[$block yMax] - $y}] $x [expr {[$block yMax] + $off}]]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

proc spare_site_point {anchors} {
    set xs {}
    set ys {}
    foreach anchor $anchors {
        if {[string match pin:*/* $anchor]} {
            lassign [spare_block_pin_point [string range $anchor 4 end]] x y
            lappend xs $x
            lappend ys $y
            continue
        } elseif {[string match pin:* $anchor]} {
            set port [$::spare_block findBTerm [string range $anchor 4 end]]
            if {$port eq "NULL"} {
                utl::error FLW 61 "spare plan: no port [string range $anchor 4 end]"
            }
            set box [$port getBBox]
        } else {
            set box [[spare_find_inst $anchor] getBBox]
        }
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set core [$::spare_block getCoreArea]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # a site at a port lies on the core's edge: the cells stand inside it
    set margin [expr {3 * $::spare_dbu}]
    set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
    set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
    return [list $x $y]
}

# the clock port behind a clock pin, and whether a clock gate stands between them
proc spare_clock_of {iterm} {
    set net [$iterm getNet]
    set gated 0
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach port [$net getBTerms] {
            return [list [$port getName] $gated]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [list "" $gated]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
            set gated 1
        }
        if {$input eq "NULL"} {
            return [list "" $gated]
        }
        set net [$input getNet]
    }
    return [list "" $gated]
}

# ungated scan flops of each clock port, with their locations
set spare_scan_flops {}
foreach inst [$spare_block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} continue
    lassign [spare_clock_of $clock_pin] port gated
    if {$port eq "" || $gated} continue
    dict lappend spare_scan_flops $port [list $inst {*}[$inst getLocation]]
}

proc spare_nearest_flop {port x y} {
    if {![dict exists $::spare_scan_flops $port]} {
        utl::error FLW 62 "spare plan: no ungated scan flop of clock $port"
    }
    set best NULL
    set best_distance 0
    foreach entry [dict get $::spare_scan_flops $port] {
        lassign $entry inst fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc spare_power {inst} {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            $iterm connect [$::spare_block findNet $pin]
        }
    }
}

set spare_row [expr {round(0.27 * $spare_dbu)}]
set spare_step [expr {round(1.296 * $spare_dbu)}]
set spare_total 0
set spare_flops 0
set spare_ties 0
foreach site $spare_sites {
    lassign $site name anchors kinds
    lassign [spare_site_point $anchors] px py
    set cells {}
    set kept {}
    set tied {}
    set index 0
    foreach {kind count} $kinds {
        lassign [split $kind @] master clock
        set lib_cell [$spare_db findMaster ${master}_ASAP7_75t_R]
        if {$lib_cell eq "NULL"} {
            utl::error FLW 63 "spare plan: no master ${master}_ASAP7_75t_R"
        }
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $spare_block $lib_cell "spare_${name}_${master}_$n"]
            spare_power $inst
            # a block of eight rows around the site, columns a few sites apart
            set column [expr {$index / 8}]
            set row [expr {$index % 8}]
            set x [expr {$px + (($column % 2) ? -1 : 1) * (($column + 1) / 2) * $spare_step}]
            set y [expr {$py + ($row - 4) * $spare_row}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr index
            if {$clock ne ""} {
                set near [spare_nearest_flop $clock $x $y]
                [$inst findITerm CLK] connect [[$near findITerm CLK] getNet]
                lappend tied [$inst findITerm D]
                if {[$inst findITerm SI] ne "NULL"} {
                    [$inst findITerm SE] connect [[$near findITerm SE] getNet]
                    set link [$near findITerm SI]
                    set chain [$link getNet]
                    $link disconnect
                    [$inst findITerm SI] connect $chain
                    set output [odb::dbNet_create $spare_block "spare_${name}_${master}_${n}_q"]
                    [$inst findITerm QN] connect $output
                    $link connect $output
                }
                incr spare_flops
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend tied $iterm
                    }
                }
                lappend kept $inst
            }
            lappend cells $inst
            incr spare_total
        }
    }
    # tie cells of the site, each beside the inputs that it holds
    set tie_master [$spare_db findMaster TIELOx1_ASAP7_75t_R]
    for {set first 0} {$first < [llength $tied]} {incr first $spare_tie_fanout} {
        set number [expr {$first / $spare_tie_fanout}]
        set tie [odb::dbInst_create $spare_block $tie_master "spare_${name}_tie_$number"]
        spare_power $tie
        set net [odb::dbNet_create $spare_block "spare_${name}_tie_${number}_lo"]
        [$tie findITerm L] connect $net
        set members [lrange $tied $first [expr {$first + $spare_tie_fanout - 1}]]
        foreach iterm $members {
            $iterm connect $net
        }
        lassign [[[lindex $members 0] getInst] getLocation] x y
        $tie setLocation [expr {$x - $spare_step / 2}] $y
        $tie setPlacementStatus PLACED
        lappend kept $tie
        $net setDoNotTouch 1
        incr spare_ties
    }
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    puts "spares: site $name at ([format %.1f [expr {double($px) / $spare_dbu}]], [format %.1f [expr {double($py) / $spare_dbu}]]) um, [llength $cells] cells"
}
puts "spares: $spare_total spare cells ($spare_flops flops) and $spare_ties tie cells"
