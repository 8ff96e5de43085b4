source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLC_ECO_ODB) $::env(FLC_ECO_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLC_TOP_SDC)
set_propagated_clock [all_clocks]

# the flow's stages apply its list of excluded cells themselves, so a script run beside them must do so too
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set touched {}
set loaded {}
set added {}
set removed {}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 40 "no instance $name"
    }
    return $inst
}

proc pin_net {name pin} {
    return [[[instance $name] findITerm $pin] getNet]
}

proc touch {net} {
    lappend ::touched [$net getName]
}

proc place_beside {inst anchor} {
    lassign [[instance $anchor] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
}

# new gate beside an existing cell, driving a given net or a new one of its own name
proc drive {net name master anchor args} {
    set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_R] $name]
    place_beside $inst $anchor
    foreach {pin input} $args {
        [$inst findITerm $pin] connect $input
        touch $input
        lappend ::loaded [$input getName]
    }
    [$inst findITerm Y] connect $net
    return $net
}

# the output net takes a suffix, since a net and a cell of one name break the netlist
proc gate {name master anchor args} {
    return [drive [odb::dbNet_create $::block ${name}_net] $name $master $anchor {*}$args]
}

# new register beside one of its own domain, on that register's clock leaf
# a scan register also takes that register's scan enable and goes into its chain just ahead of it
proc register {name output master anchor data} {
    set near [instance $anchor]
    set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_R] $name]
    place_beside $inst $anchor
    set clock [[$near findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock
    touch $clock
    [$inst findITerm D] connect $data
    set net [odb::dbNet_create $::block $output]
    [$inst findITerm QN] connect $net
    if {[string match SDFH* $master]} {
        set enable [[$near findITerm SE] getNet]
        [$inst findITerm SE] connect $enable
        touch $enable
        set link [$near findITerm SI]
        set chain [$link getNet]
        touch $chain
        $link disconnect
        [$inst findITerm SI] connect $chain
        $link connect $net
    }
    return $net
}

proc set_next_state {name net} {
    set pin [[instance $name] findITerm D]
    touch [$pin getNet]
    $pin disconnect
    $pin connect $net
}

# the copy of a buffered net whose driver stands nearest to an instance
proc nearest_copy {net anchor} {
    lassign [[instance $anchor] getLocation] x y
    set best $net
    set best_distance inf
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lassign [[$term getInst] getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            } elseif {[string match BUF* [[[$term getInst] getMaster] getName]]} {
                lappend nets [[[$term getInst] findITerm Y] getNet]
            }
        }
    }
    return $best
}

remove_fillers
set base_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict set base_cells [$inst getName] [[$inst getMaster] getName]
    }
}
set base_nets {}
foreach net [$block getNets] {
    dict set base_nets [$net getName] 1
}
source $::env(FLC_TOP_FLOW)/global_route.tcl
global_route -start_incremental

# ring node registers
# the kit's scan flops have QN alone, so every register output taken below is the complement of its value
set ring u_ring_node
set ring_reset [nearest_copy [pin_net u_ring_reset_sync.stage2\$_DFF_PN0_ QN] $ring.flush_request\$_DFFE_PP_]
set core_ready_sync [pin_net "$ring.u_core_sync.stage2\\\[2\\\]\$_DFF_P_" QN]
set in_write [pin_net $ring.in_write\$_DFF_P_ QN]
foreach bit {0 1 2 3 4 5 6 7} {
    set in_addr($bit) [pin_net "$ring.in_addr\\\[$bit\\\]\$_DFF_P_" QN]
}

# address decode beside the input stage
set valid [gate eco_ring_valid INVx1 $ring.in_valid\$_DFF_P_ A [pin_net $ring.in_valid\$_DFF_P_ QN]]
foreach bit {0 1 2 3} {
    set node_match($bit) [gate eco_ring_node_match_$bit XNOR2x1 "$ring.in_node\\\[$bit\\\]\$_DFF_P_" \
        A [pin_net "$ring.in_node\\\[$bit\\\]\$_DFF_P_" QN] B [pin_net "$ring.node_id\\\[$bit\\\]\$_DFF_P_" QN]]
}
set node_match_all [gate eco_ring_node_match AND4x1 "$ring.in_node\\\[0\\\]\$_DFF_P_" \
    A $node_match(0) B $node_match(1) C $node_match(2) D $node_match(3)]
set high_zero [gate eco_ring_high_zero AND5x1 "$ring.in_addr\\\[7\\\]\$_DFF_P_" \
    A $in_addr(7) B $in_addr(6) C $in_addr(5) D $in_addr(3) E $in_addr(2)]
set addressed [gate eco_ring_addressed AND4x1 $ring.in_valid\$_DFF_P_ \
    A $valid B [pin_net $ring.in_resp\$_DFF_P_ QN] C $node_match_all D $high_zero]
set address_4 [gate eco_ring_address_4 INVx1 "$ring.in_addr\\\[4\\\]\$_DFF_P_" A $in_addr(4)]
set address_1 [gate eco_ring_address_1 INVx1 "$ring.in_addr\\\[1\\\]\$_DFF_P_" A $in_addr(1)]
set at_epoch [gate eco_ring_at_epoch AND4x1 "$ring.in_addr\\\[0\\\]\$_DFF_P_" \
    A $addressed B $in_addr(0) C $in_addr(1) D $address_4]
set at_status [gate eco_ring_at_status AND4x1 "$ring.in_addr\\\[0\\\]\$_DFF_P_" \
    A $addressed B $in_addr(0) C $in_addr(4) D $address_1]

# the synchronizers from the core leave the ring reset
# each two-input reset gate in front of u_core_sync gets its data net on both inputs, which keeps its function with
# the reset released and adds no cell; buffers and inverters of the reset that are left without loads go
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
while {[llength $released]} {
    set net [$block findNet [lindex $released 0]]
    set released [lrange $released 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver NULL
    set sinks 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } else {
            incr sinks
        }
    }
    if {$sinks || $driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    touch $input
    lappend released [$input getName]
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

# the acknowledge from the core comes back through two stages, which the ring reset leaves running
# the first stage stays out of the chains
set anchor $ring.flush_request\$_DFFE_PP_
set ring_ack_1_d [odb::dbNet_create $block eco_ring_ack_1_d]
set ring_ack_1 [register $ring.u_epoch_sync.stage1\$_DFF_P_ eco_ring_ack_1 DFFHQNx1 \
    "$ring.u_core_sync.stage1\\\[0\\\]\$_DFF_P_" $ring_ack_1_d]
set ring_ack_2_d [gate eco_ring_ack_2_d INVx1 $anchor A $ring_ack_1]
set ring_ack_2 [register $ring.u_epoch_sync.stage2\$_DFF_P_ eco_ring_ack_2 SDFHx1 \
    "$ring.u_core_sync.stage2\\\[0\\\]\$_DFF_P_" $ring_ack_2_d]

# the mirror of the core's epoch and change level, whose inputs follow once the core's registers exist
foreach bit {0 1} {
    set mirror_d($bit) [odb::dbNet_create $block eco_ring_mirror_d_$bit]
    set mirror($bit) [register "$ring.epoch_mirror_$bit\$_DFFE_PP_" eco_ring_mirror_$bit SDFHx1 \
        "$ring.ring_out_data\\\[$bit\\\]\$_DFF_P_" $mirror_d($bit)]
}
set mirror_d(2) [odb::dbNet_create $block eco_ring_changing_mirror_d]
set mirror(2) [register $ring.changing_mirror\$_DFFE_PP_ eco_ring_changing_mirror SDFHx1 $anchor $mirror_d(2)]

# epoch request and value
set request_d [odb::dbNet_create $block eco_ring_request_d]
set request [register $ring.epoch_request\$_DFFE_PP_ eco_ring_request SDFHx1 $anchor $request_d]
foreach bit {0 1} {
    set value_d($bit) [odb::dbNet_create $block eco_ring_value_d_$bit]
    set value($bit) [register "$ring.epoch_value\\\[$bit\\\]\$_DFFE_PP_" eco_ring_value_$bit SDFHx1 \
        "$ring.ring_out_data\\\[$bit\\\]\$_DFF_P_" $value_d($bit)]
}
set steady [gate eco_ring_steady AND2x2 $anchor A $ring_ack_2 B $mirror(2)]
set busy [gate eco_ring_busy OAI21x1 $anchor A1 $steady A2 $core_ready_sync B $request]
set write_ok [gate eco_ring_write_ok NOR3x1 $anchor A $in_write B $core_ready_sync C $busy]
set no_write [gate eco_ring_no_write NAND2x1 $anchor A $at_epoch B $write_ok]
set write [gate eco_ring_write INVx1 $anchor A $no_write]

# the request falls once the acknowledge is back and the mirror shows the value
foreach bit {0 1} {
    set differs($bit) [gate eco_ring_differs_$bit XOR2x1 $anchor A $mirror($bit) B $value($bit)]
}
set ack_shown [gate eco_ring_ack_shown NOR3x1 $anchor A $ring_ack_2 B $differs(0) C $differs(1)]
set keep [gate eco_ring_keep NOR3x1 $anchor A $ring_reset B $core_ready_sync C $ack_shown]
set set_or_hold [gate eco_ring_set_or_hold NAND2x1 $anchor A $no_write B $request]
drive $request_d eco_ring_request_next AND2x2 $anchor A $keep B $set_or_hold

# the value is cleared only while the core is not ready, since the core can still take it after a ring reset
foreach bit {0 1} {
    set select [gate eco_ring_value_select_$bit AO22x1 "$ring.ring_out_data\\\[$bit\\\]\$_DFF_P_" \
        A1 $write A2 [pin_net "$ring.in_data\\\[$bit\\\]\$_DFF_P_" QN] B1 $no_write B2 $value($bit)]
    drive $value_d($bit) eco_ring_value_next_$bit NOR2x1 "$ring.ring_out_data\\\[$bit\\\]\$_DFF_P_" \
        A $select B $core_ready_sync
}

# register reads: EPOCH shows the mirror while the core is ready, STATUS gains the busy bit
set read_epoch [gate eco_ring_read_epoch AND2x2 $anchor A $at_epoch B $in_write]
set read_status [gate eco_ring_read_status AND2x2 $anchor A $at_status B $in_write]
foreach bit {0 1} {
    set flop "$ring.ring_out_data\\\[$bit\\\]\$_DFF_P_"
    set shown [gate eco_ring_shown_$bit NOR2x1 $flop A $mirror($bit) B $core_ready_sync]
    set_next_state $flop [gate eco_ring_out_$bit AO21x1 $flop A1 $read_epoch A2 $shown B [pin_net $flop D]]
}
set flop "$ring.ring_out_data\\\[3\\\]\$_DFF_P_"
set_next_state $flop [gate eco_ring_out_3 AO21x1 $flop A1 $read_status A2 $busy B [pin_net $flop D]]

# flush control registers
set core u_flush_control
set anchor $core.flush_ack\$_DFFE_PP_
set core_reset [nearest_copy [pin_net reset_stage\$_DFF_P_ QN] $anchor]
set reset_n [gate eco_core_reset_n INVx1 $anchor A $core_reset]
foreach bit {0 1 2} {
    set flop "$core.state\\\[$bit\\\]\$_DFFE_PP_"
    set state_low($bit) [pin_net $flop QN]
    set state_high($bit) [gate eco_core_state_$bit INVx1 $flop A $state_low($bit)]
    set state_next($bit) [pin_net $flop D]
}
set is_run [gate eco_core_is_run AND3x1 $anchor A $state_low(2) B $state_high(1) C $state_low(0)]
set is_release [gate eco_core_is_release AND3x1 $anchor A $state_high(2) B $state_high(1) C $state_low(0)]
set is_sweep [gate eco_core_is_sweep AND3x1 $anchor A $state_low(2) B $state_low(1) C $state_high(0)]
set is_drain [gate eco_core_is_drain AND3x1 $anchor A $state_low(2) B $state_high(1) C $state_high(0)]

# request synchronizer; the first stage stays out of the chains
set request_stage [gate eco_core_request_stage NOR2x1 $core.u_request_sync.stage1\$_DFF_P_ A $core_reset B $request]
set core_request_1 [register $core.u_epoch_sync.stage1\$_DFF_P_ eco_core_request_1 DFFHQNx1 \
    $core.u_request_sync.stage1\$_DFF_P_ $request_stage]
set core_request_2_d [gate eco_core_request_2_d NOR2x1 $core.u_request_sync.stage2\$_DFF_P_ \
    A $core_reset B $core_request_1]
set core_request_2 [register $core.u_epoch_sync.stage2\$_DFF_P_ eco_core_request_2 SDFHx1 \
    $core.u_request_sync.stage2\$_DFF_P_ $core_request_2_d]
set request_sync [gate eco_core_request_sync INVx1 $anchor A $core_request_2]

# every new register of the core, ahead of its logic, so that the loops can close
set ack_d [odb::dbNet_create $block eco_core_ack_d]
set ack [register $core.epoch_ack\$_DFFE_PP_ eco_core_ack SDFHx1 $anchor $ack_d]
set run_d [odb::dbNet_create $block eco_core_run_d]
set run [register $core.epoch_run\$_DFFE_PP_ eco_core_run SDFHx1 "$core.state\\\[1\\\]\$_DFFE_PP_" $run_d]
set changing_d [odb::dbNet_create $block eco_core_changing_d]
set changing [register $core.epoch_changing\$_DFFE_PP_ eco_core_changing SDFHx1 $core.core_ready\$_DFFE_PP_ $changing_d]
set anchors {
    requested,0 {core_ready$_DFFE_PP_} requested,1 {settle_count\[1\]$_DFFE_PP_}
    epoch,0 {settle_count\[2\]$_DFFE_PP_} epoch,1 {settle_count\[3\]$_DFFE_PP_}
    used,0 {state\[0\]$_DFFE_PP_} used,1 {state\[2\]$_DFFE_PP_}
    used,2 {settle_count\[0\]$_DFFE_PP_} used,3 {u_request_sync.stage2$_DFF_P_}
}
foreach bit {0 1} {
    set requested_d($bit) [odb::dbNet_create $block eco_core_requested_d_$bit]
    set requested($bit) [register "$core.requested_epoch\\\[$bit\\\]\$_DFFE_PP_" eco_core_requested_$bit SDFHx1 \
        $core.[dict get $anchors requested,$bit] $requested_d($bit)]
    set epoch_d($bit) [odb::dbNet_create $block eco_core_epoch_d_$bit]
    set epoch($bit) [register "$core.epoch\\\[$bit\\\]\$_DFFE_PP_" eco_core_epoch_$bit SDFHx1 \
        $core.[dict get $anchors epoch,$bit] $epoch_d($bit)]
}
foreach bit {0 1 2 3} {
    set used_d($bit) [odb::dbNet_create $block eco_core_used_d_$bit]
    set used($bit) [register "$core.used\\\[$bit\\\]\$_DFFE_PP_" eco_core_used_$bit SDFHx1 \
        $core.[dict get $anchors used,$bit] $used_d($bit)]
}

# start of an epoch change, a flush taking precedence
set start [gate eco_core_start AND3x1 $anchor A $is_run B $request_sync C $ack]
set no_start [gate eco_core_no_start INVx1 $anchor A $start]
set start_live [gate eco_core_start_live AND2x2 $anchor A $start B $reset_n]

# the drain waits a cycle for the key that key_ready can still take after intake_enable falls
set not_run [gate eco_core_not_run INVx1 "$core.state\\\[2\\\]\$_DFFE_PP_" A $is_run]
set was_running [register $core.intake_stopped\$_DFF_P_ eco_core_was_running SDFHx1 "$core.state\\\[2\\\]\$_DFFE_PP_" $not_run]
set no_wait [gate eco_core_no_wait NAND3x1 $anchor A $is_drain B $was_running C $reset_n]
set wait [gate eco_core_wait INVx1 $anchor A $no_wait]
set_next_state "$core.state\\\[2\\\]\$_DFFE_PP_" [gate eco_core_state_next_2 AND2x2 "$core.state\\\[2\\\]\$_DFFE_PP_" \
    A $state_next(2) B $no_wait]
set_next_state "$core.state\\\[0\\\]\$_DFFE_PP_" [gate eco_core_state_next_0 OR3x1 "$core.state\\\[0\\\]\$_DFFE_PP_" \
    A $state_next(0) B $start_live C $wait]
foreach bit {0 1} {
    drive $requested_d($bit) eco_core_requested_next_$bit AOI22x1 $core.[dict get $anchors requested,$bit] \
        A1 $start A2 $value($bit) B1 $no_start B2 $requested($bit)
}

# epochs in use since the last sweep
foreach bit {0 1} {
    set epoch_high($bit) [gate eco_core_epoch_high_$bit INVx1 $core.[dict get $anchors epoch,$bit] A $epoch($bit)]
}
set decode_inputs [list 0 $epoch(1) $epoch(0) 1 $epoch(1) $epoch_high(0) 2 $epoch_high(1) $epoch(0) \
    3 $epoch_high(1) $epoch_high(0)]
foreach {bit high low} $decode_inputs {
    set other [gate eco_core_other_$bit NAND2x1 $core.[dict get $anchors used,$bit] A $high B $low]
    drive $used_d($bit) eco_core_used_next_$bit OAI21x1 $core.[dict get $anchors used,$bit] \
        A1 $used($bit) A2 $is_sweep B $other
}

# a change to an epoch unused since the last sweep passes without one
foreach bit {0 1} {
    set requested_high($bit) [gate eco_core_requested_high_$bit INVx1 $anchor A $requested($bit)]
}
set free_low [gate eco_core_free_low AO22x1 $anchor A1 $requested_high(0) A2 $used(1) B1 $requested(0) B2 $used(0)]
set free_high [gate eco_core_free_high AO22x1 $anchor A1 $requested_high(0) A2 $used(3) B1 $requested(0) B2 $used(2)]
set free [gate eco_core_free AO22x1 $anchor A1 $requested_high(1) A2 $free_high B1 $requested(1) B2 $free_low]
set running [gate eco_core_running INVx1 $anchor A $run]
set pass [gate eco_core_pass AND2x2 $anchor A $running B $free]
set no_pass [gate eco_core_no_pass NAND2x2 $anchor A $running B $free]
set release_pass [gate eco_core_release_pass AND2x2 $anchor A $is_release B $pass]
set_next_state "$core.state\\\[1\\\]\$_DFFE_PP_" [gate eco_core_state_next_1 AO211x2 "$core.state\\\[1\\\]\$_DFFE_PP_" \
    A1 $release_pass A2 $reset_n B $state_next(1) C $wait]

# epoch_run, cleared when a flush starts and set when an epoch change starts
set flush_start [gate eco_core_flush_start AND2x2 $anchor A $is_run B $state_next(0)]
set run_hold [gate eco_core_run_hold AOI21x1 $anchor A1 $running A2 $reset_n B $start_live]
drive $run_d eco_core_run_next NOR2x1 "$core.state\\\[1\\\]\$_DFFE_PP_" A $flush_start B $run_hold

# epoch_changing, set when an epoch change starts and cleared when the core runs again, from SWEEP or RELEASE
set changing_high [gate eco_core_changing_high INVx1 $core.core_ready\$_DFFE_PP_ A $changing]
set changing_start [gate eco_core_changing_start NOR3x1 $anchor A $no_start B $core_reset C $flush_start]
set changing_off [gate eco_core_changing_off AOI21x1 $anchor A1 $changing_high A2 $reset_n B $changing_start]
drive $changing_d eco_core_changing_next AOI211x1 $core.core_ready\$_DFFE_PP_ \
    A1 $is_sweep A2 $state_next(1) B $changing_off C $release_pass

# the core's epoch, taken at the release
set release_run [gate eco_core_release_run AND2x2 $anchor A $is_release B $running]
set no_release_run [gate eco_core_no_release_run NAND2x1 $anchor A $is_release B $running]
foreach bit {0 1} {
    set flop $core.[dict get $anchors epoch,$bit]
    set select [gate eco_core_epoch_select_$bit AO22x1 $flop \
        A1 $release_run A2 $requested($bit) B1 $no_release_run B2 $epoch($bit)]
    drive $epoch_d($bit) eco_core_epoch_next_$bit NOR2x1 $flop A $core_reset B $select
}

# acknowledge at the end of the change, with or without its sweep
# the end of the sweep is read from the state register's next value, which comes late from the slices' busy
# outputs, so it enters at the last gate
set core_ready [gate eco_core_ready INVx1 $anchor A [pin_net $core.core_ready\$_DFFE_PP_ QN]]
set live [gate eco_core_live AND2x2 $anchor A $reset_n B $request_sync]
set acknowledged [gate eco_core_acknowledged INVx1 $anchor A $ack]
set ack_hold [gate eco_core_ack_hold OA21x2 $anchor A1 $acknowledged A2 $release_pass B $live]
set sweep_end [gate eco_core_sweep_end AND4x1 $anchor A $running B $is_sweep C $core_ready D $live]
drive $ack_d eco_core_ack_next AO21x1 $anchor A1 $sweep_end A2 $state_next(1) B $ack_hold

# the ring's acknowledge synchronizer takes its first stage from the core's register
drive $ring_ack_1_d eco_ring_ack_1_next INVx1 "$ring.u_core_sync.stage1\\\[0\\\]\$_DFF_P_" A $ack

# a flush acknowledge is set only while its request is seen
set flush_sync [gate eco_core_flush_sync INVx1 $anchor A [pin_net $core.u_request_sync.stage2\$_DFF_P_ QN]]
set_next_state $anchor [gate eco_core_flush_ack_next AND2x2 $anchor A [pin_net $anchor D] B $flush_sync]

# no sweep pulse to the slices after a change that passes
for {set slice 0} {$slice < 8} {incr slice} {
    set flop "g_slice\\\[$slice\\\].u_port.ctl_flush\$_DFF_P_"
    set_next_state $flop [gate eco_slice_flush_$slice AND2x2 $flop A [pin_net $flop D] B $no_pass]
}

# the epoch to every slice, in place of the tie cells on ctl_spare[1:0]
foreach bit {0 1} {
    set spare($bit) [gate eco_core_spare_$bit INVx2 $core.[dict get $anchors epoch,$bit] A $epoch($bit)]
}
for {set slice 0} {$slice < 8} {incr slice} {
    set inst [instance u_slice_$slice]
    foreach bit {0 1} {
        set pin [$inst findITerm "ctl_spare\[$bit\]"]
        set tie_net [$pin getNet]
        $pin disconnect
        foreach term [$tie_net getITerms] {
            lappend removed [[$term getInst] getName]
            odb::dbInst_destroy [$term getInst]
        }
        odb::dbNet_destroy $tie_net
        $pin connect $spare($bit)
    }
}

# the core's epoch and change level into the ring: two stages that the ring reset leaves running, then a sample
# the first stages take the epoch from the slices' copy and stay out of the chains
set source(0) $spare(0)
set source(1) $spare(1)
set source(2) $changing_high
set synchronized {
    0 {u_core_epoch_sync.stage1_0 u_core_epoch_sync.stage2_0 epoch_sample_0}
    1 {u_core_epoch_sync.stage1_1 u_core_epoch_sync.stage2_1 epoch_sample_1}
    2 {u_changing_sync.stage1 u_changing_sync.stage2 changing_sample}
}
foreach {bit names} $synchronized {
    lassign $names first second sample
    set first_anchor "$ring.u_core_sync.stage1\\\[$bit\\\]\$_DFF_P_"
    set second_anchor "$ring.u_core_sync.stage2\\\[$bit\\\]\$_DFF_P_"
    set stage1 [register $ring.$first\$_DFF_P_ eco_ring_sync_1_$bit DFFHQNx1 $first_anchor $source($bit)]
    set stage2($bit) [register $ring.$second\$_DFF_P_ eco_ring_sync_2_$bit SDFHx1 $second_anchor \
        [gate eco_ring_sync_2_d_$bit INVx1 $second_anchor A $stage1]]
    set sampled [register $ring.$sample\$_DFF_P_ eco_ring_sample_$bit SDFHx1 $second_anchor \
        [gate eco_ring_sync_$bit INVx1 $second_anchor A $stage2($bit)]]
    set agrees($bit) [gate eco_ring_agrees_$bit XNOR2x1 $second_anchor A $stage2($bit) B $sampled]
}

# the mirror loads only when all three bits agree with their samples
set agree [gate eco_ring_agree AND3x1 $anchor A $agrees(0) B $agrees(1) C $agrees(2)]
set disagree [gate eco_ring_disagree NAND3x1 $anchor A $agrees(0) B $agrees(1) C $agrees(2)]
foreach bit {0 1 2} {
    drive $mirror_d($bit) eco_ring_mirror_next_$bit AOI22x1 $anchor \
        A1 $agree A2 $stage2($bit) B1 $disagree B2 $mirror($bit)
}

# every cell of the base is locked and kept from the repairs, which then buffer and size only the new logic and
# the nets that it loads
proc freeze {} {
    set ::frozen {}
    set ::kept_cells {}
    set ::kept_nets {}
    set free_nets {}
    foreach name $::loaded {
        if {[[$::block findNet $name] getSigType] eq "SIGNAL"} {
            dict set free_nets $name 1
        }
    }
    foreach inst [$::block getInsts] {
        if {![dict exists $::base_cells [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::frozen $inst
        }
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::kept_cells $inst
        }
    }
    foreach net [$::block getNets] {
        if {![dict exists $::base_nets [$net getName]] || [dict exists $free_nets [$net getName]]} continue
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend ::kept_nets $net
        }
    }
}

proc thaw {} {
    foreach inst $::frozen {
        $inst setPlacementStatus PLACED
    }
    foreach inst $::kept_cells {
        $inst setDoNotTouch 0
    }
    foreach net $::kept_nets {
        $net setDoNotTouch 0
    }
}

# routes of every net whose pins changed, the repairs' nets included
proc release_wires {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::base_cells [$inst getName]] || [[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {SIGNAL CLOCK}} {
                touch [$term getNet]
            }
        }
    }
    set rerouted 0
    set names [lsort -unique $::touched]
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: [llength $names] nets touched, $rerouted routed nets rerouted"
}

# legalize and repair the new logic on placement estimates
freeze
puts "eco: [llength $added] cells added, [llength $frozen] cells locked"
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
detailed_placement
thaw
release_wires
global_route -end_incremental

# repair once more on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
freeze
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
detailed_placement
check_placement
thaw
release_wires
global_route -end_incremental

# fill, routing and supplies
filler_placement $::env(FILL_CELLS)
check_placement
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -verbose 1 -drc_report_iter_step 5
global_connect
check_antennas

estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "eco wns $corner [format %.1f [worst_slack -corner $corner -max]] ps"
    puts "eco hold $corner [format %.1f [worst_slack -corner $corner -min]] ps"
}

# no added or resized cell may be one that the flow excludes
# the scan flops are the SDFH twins that the flow's own scan swap uses, which the platform's SDF* would bar
set added_cells 0
set resized_cells 0
set barred {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        incr added_cells
    } elseif {[dict get $base_cells $name] ne $master} {
        incr resized_cells
    } else {
        continue
    }
    if {[regexp {^SDFHx\d_ASAP7_75t_\w+$} $master]} continue
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} {
            lappend barred "$name ($master)"
            break
        }
    }
}
puts "eco: $added_cells cells added in all, $resized_cells resized, [llength $removed] removed: [join $removed]"
if {[llength $barred]} {
    utl::error FLW 42 "[llength $barred] added or resized cells are excluded by the flow: [join $barred {, }]"
}
puts "eco: every added or resized cell is allowed by the flow"

write_db $::env(RESULTS_DIR)/$::env(FLC_ECO_RESULT)
