# the top change's step for base layouts whose ring node still reset the synchronizers from the core
# flow/flc_top/eco.tcl ran these lines after its address decode at commit ee8be27; the base RTL now leaves that
# reset off, so no build sources this file

# the synchronizers from the core leave the ring reset
# each two-input reset gate in front of u_core_sync gets its data net on both inputs, which keeps its function with
# the reset released and adds no cell; buffers and inverters of the reset that are left without loads keep their
# places with their outputs open
set reset_nets {}
set pending [list [pin_net u_ring_reset_sync.stage2\$_DFF_PN0_ QN]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set reset_nets [$net getName] 1
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} {
            lappend pending [[[$term getInst] findITerm Y] getNet]
        }
    }
}
set released {}
foreach stage {stage1 stage2} {
    foreach bit {0 1 2} {
        set flop "$ring.u_core_sync.$stage\\\[$bit\\\]\$_DFF_P_"
        set reset_pin NULL
        set data_pin NULL
        set inputs 0
        foreach term [[pin_net $flop D] getITerms] {
            if {![$term isOutputSignal]} continue
            foreach input [[$term getInst] getITerms] {
                if {![$input isInputSignal]} continue
                incr inputs
                if {[dict exists $reset_nets [[$input getNet] getName]]} {
                    set reset_pin $input
                } else {
                    set data_pin $input
                }
            }
        }
        if {$inputs != 2 || $reset_pin eq "NULL" || $data_pin eq "NULL"} {
            utl::error FLW 41 "no two-input reset gate in front of $flop"
        }
        lappend released [[$reset_pin getNet] getName]
        touch [$reset_pin getNet]
        touch [$data_pin getNet]
        $reset_pin disconnect
        $reset_pin connect [$data_pin getNet]
    }
}
set opened {}
foreach name [lsort -unique $released] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver NULL
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]] && [spare_open_if_unloaded $net]} {
        lappend opened [$driver getName]
    }
}
puts "eco: [llength $opened] reset buffers left with open outputs: $opened"
