# scan chains by location
# one chain for each scan_in port; flops are cut into vertical strips of equal count, and each chain runs
# up the west half of its strip and down the east half, so that both ends lie near the south edge
set block [ord::get_db_block]
set db [ord::get_db]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains == 0} {
    utl::error FLW 20 "no scan_in ports"
}

# synchronizer first stages never end or start a chain, so they stay out of it
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern [$inst getName]]} {
            set skip 1
        }
    }
    if {$skip} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $::env(SCAN_CHAIN_MAX)} {
    utl::error FLW 21 "$count flops in $chains chains is $length a chain, over $::env(SCAN_CHAIN_MAX)"
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set flops [lsort -integer -index 0 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order [concat $west $east]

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

    # last QN through a buffer to scan_out, whose old driver is a constant
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
        foreach iterm [$old getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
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
    puts "scan chain $chain: [llength $order] flops"
}

global_connect
