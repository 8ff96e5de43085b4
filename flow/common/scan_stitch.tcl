# scan chains by location
# flops are cut into vertical strips of equal count, one strip a chain, and each chain runs up the west half
# of its strip and down the east half, with the flops behind one clock gate kept together
set block [ord::get_db_block]
set db [ord::get_db]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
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
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# the clock gate or port that drives a clock pin, through buffers
proc scan_clock_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [expr {$driver eq "NULL" ? "" : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# chains and their clocks
# SCAN_CHAINS names a clock port and a range of chain numbers for each domain (clk:56-70 ring_clk:71-71);
# without it every scan_in port starts a chain and the flops of all clocks share them
set groups {}
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
    foreach entry $::env(SCAN_CHAINS) {
        if {![regexp {^([^:]+):(\d+)-(\d+)$} $entry -> clock first last]} {
            utl::error FLW 22 "SCAN_CHAINS entry $entry is not CLOCK:FIRST-LAST"
        }
        set numbers {}
        for {set chain $first} {$chain <= $last} {incr chain} {
            if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
                utl::error FLW 23 "no scan_in or scan_out port for chain $chain"
            }
            lappend numbers $chain
        }
        dict set groups $clock $numbers
    }
} else {
    set numbers {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        lappend numbers $chain
    }
    if {![llength $numbers]} {
        utl::error FLW 20 "no scan_in ports"
    }
    dict set groups * $numbers
}

# synchronizer first stages never end or start a chain, so they stay out of it
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
set domains {}
foreach clock [dict keys $groups] {
    dict set domains $clock {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern [$inst getName]]} {
            set skip 1
        }
    }
    if {$skip} continue
    if {[dict exists $groups *]} {
        set clock *
    } else {
        set clock [scan_clock_source [$inst findITerm CLK]]
        if {![dict exists $groups $clock]} {
            utl::error FLW 24 "scan flop [$inst getName] is clocked from '$clock', which has no chains"
        }
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $x $y $inst]
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set members {}
dict for {clock numbers} $groups {
    set flops [lsort -integer -index 0 [dict get $domains $clock]]
    set count [llength $flops]
    set chains [llength $numbers]
    set length [expr {($count + $chains - 1) / $chains}]
    if {$length > $::env(SCAN_CHAIN_MAX)} {
        utl::error FLW 21 "$count flops of clock $clock in $chains chains is $length a chain, over $::env(SCAN_CHAIN_MAX)"
    }

    for {set index 0} {$index < $chains} {incr index} {
        set chain [lindex $numbers $index]
        set strip [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
        set half [expr {[llength $strip] / 2}]
        set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]

        # the flops behind one clock gate stay together, in the order of their mean place along the chain
        # A link between registers of two gates sees the skew between the gates' branches of the tree, and in the
        # first routed layouts two thirds of the hold buffers stood on such links.
        set position 0
        set places {}
        foreach flop [concat $west $east] {
            set gate [scan_clock_gate [[lindex $flop 2] findITerm CLK]]
            dict lappend places $gate $position
            dict lappend members $gate $flop
            incr position
        }
        set ranked {}
        dict for {gate positions} $places {
            lappend ranked [list [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}] $gate]
        }
        set order {}
        foreach entry [lsort -real -index 0 $ranked] {
            set order [concat $order [dict get $members [lindex $entry 1]]]
        }
        set members {}

        # scan_in to the first SI
        set input [$block findBTerm "scan_in\[$chain\]"]
        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $input connect $net
        }
        foreach flop $order {
            set inst [lindex $flop 2]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
                [$inst findITerm QN] connect $net
            }
        }

        # last QN through a buffer to scan_out, whose old drivers lead back to a constant
        set output [$block findBTerm "scan_out\[$chain\]"]
        set old [$output getNet]
        if {$old ne "NULL"} {
            $output disconnect
            while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
                set next NULL
                foreach iterm [$old getITerms] {
                    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                        set driver [$iterm getInst]
                        foreach pin [$driver getITerms] {
                            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                                set next [$pin getNet]
                            }
                        }
                        odb::dbInst_destroy $driver
                    }
                }
                if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                    odb::dbNet_destroy $old
                }
                set old $next
            }
        }
        set last [lindex $order end 2]
        set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        lassign [$last getLocation] x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        [$driver findITerm A] connect $net
        set out [odb::dbNet_create $block "scan_out_net_$chain"]
        [$driver findITerm Y] connect $out
        $output connect $out
        puts "scan chain $chain on [expr {$clock eq "*" ? "every clock" : $clock}]: [llength $order] flops"
    }
}

global_connect
