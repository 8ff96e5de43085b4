# the epoch change as a metal-only change of the routed top: every gate and register of the change is a spare
# cell of the base, rewired; no cell is added, removed, moved or resized, fill and taps included
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLC_ECO_ODB) $::env(FLC_ECO_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLC_TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_SPARE_LIB)

set db [ord::get_db]
set block [ord::get_db_block]
set loaded {}
set registers {}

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
    spare_touch $net
}

# a gate of the change: the nearest free spare of its kind to an existing cell, driving a given net or a new one
# of its own name
proc drive {net name master anchor args} {
    set inst [spare_take_near $master [instance $anchor] $name]
    foreach {pin input} $args {
        spare_connect $inst $pin $input
        lappend ::loaded [$input getName]
    }
    spare_connect $inst Y $net
    return $net
}

# the output net takes a suffix, since a net and a cell of one name break the netlist
proc gate {name master anchor args} {
    return [drive [odb::dbNet_create $::block ${name}_net] $name $master $anchor {*}$args]
}

# a register of the change: the nearest free spare register of the anchor's clock, already on a clock leaf of
# that clock; a scan spare is in a chain already, and the others stay out of the chains
# The register keeps its spare's name, and its output is the spare's output net.
proc register {name output master anchor data} {
    set near [instance $anchor]
    set kind [expr {[string match SDFH* $master] ? "SDFHx*" : "DFFHQNx*"}]
    set inst [spare_take_near $kind $near $name [spare_clock_port $near]]
    spare_connect $inst D $data
    lappend ::registers [$inst findITerm D]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $output]
        [$inst findITerm QN] connect $net
    }
    return $net
}

proc set_next_state {name net} {
    spare_connect [instance $name] D $net
    lappend ::registers [[instance $name] findITerm D]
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
set no_pass [gate eco_core_no_pass NAND2x1 $anchor A $running B $free]
set release_pass [gate eco_core_release_pass AND2x2 $anchor A $is_release B $pass]
set state_1_set [gate eco_core_state_1_set AO21x1 $anchor A1 $release_pass A2 $reset_n B $wait]
set_next_state "$core.state\\\[1\\\]\$_DFFE_PP_" [gate eco_core_state_next_1 OR2x2 "$core.state\\\[1\\\]\$_DFFE_PP_" \
    A $state_1_set B $state_next(1)]

# epoch_run, cleared when a flush starts and set when an epoch change starts
set flush_start [gate eco_core_flush_start AND2x2 $anchor A $is_run B $state_next(0)]
set run_hold [gate eco_core_run_hold AOI21x1 $anchor A1 $running A2 $reset_n B $start_live]
drive $run_d eco_core_run_next NOR2x1 "$core.state\\\[1\\\]\$_DFFE_PP_" A $flush_start B $run_hold

# epoch_changing, set when an epoch change starts and cleared when the core runs again, from SWEEP or RELEASE
set changing_high [gate eco_core_changing_high INVx1 $core.core_ready\$_DFFE_PP_ A $changing]
# the late next states of state[0] and state[1] enter one gate from the register: with the change's early terms
# kept = !release_pass & (changing & !reset | start & !run) and started = !release_pass & start & run,
# the next value is !(sweep & next_1) & (kept | started & !next_0)
set changing_kept [gate eco_core_changing_kept AND2x2 $anchor A $changing_high B $reset_n]
set no_release_pass [gate eco_core_no_release_pass NAND2x1 $anchor A $is_release B $pass]
set kept_or_idle [gate eco_core_kept_or_idle AO21x1 $anchor A1 $start_live A2 $not_run B $changing_kept]
set no_kept [gate eco_core_no_kept NAND2x1 $anchor A $no_release_pass B $kept_or_idle]
set no_started [gate eco_core_no_started NAND3x1 $anchor A $no_release_pass B $start_live C $is_run]
set changing_off [gate eco_core_changing_off OA21x2 $anchor A1 $no_started A2 $state_next(0) B $no_kept]
drive $changing_d eco_core_changing_next AOI21x1 $core.core_ready\$_DFFE_PP_ \
    A1 $is_sweep A2 $state_next(1) B $changing_off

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
# the late next state of state[1] enters a NAND pair, whose two stages are faster than an AO21
set no_ack_hold [gate eco_core_no_ack_hold INVx1 $anchor A $ack_hold]
set ack_ended [gate eco_core_ack_ended NAND2x1 $anchor A $sweep_end B $state_next(1)]
drive $ack_d eco_core_ack_next NAND2x1 $anchor A $ack_ended B $no_ack_hold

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

# a net from the band's east end to every slice: the sinks by each of the given slices take a spare buffer of that
# slice's site (slice_N by its port, epoch_N by its pins), fed from the driver or from the buffer of the nearest
# site that is nearer to the driver
proc band_tree {net kind purpose {sites slice} {slices {0 1 2 3 4 5 6 7}}} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lassign [[$term getInst] getLocation] dx dy
        }
    }
    set groups {}
    set points {}
    foreach slice $slices {
        dict set points $slice [spare_site_point ${sites}_$slice]
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || [$term getInst] eq "NULL"} continue
        lassign [[$term getInst] getLocation] x y
        set nearest 0
        set best inf
        dict for {slice point} $points {
            lassign $point sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best} {
                set nearest $slice
                set best $distance
            }
        }
        dict lappend groups $nearest $term
    }
    set order {}
    dict for {slice terms} $groups {
        lassign [dict get $points $slice] x y
        lappend order [list $slice $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
    set sources [list [list $net $dx $dy]]
    foreach site [lsort -integer -index 3 $order] {
        lassign $site slice x y
        set feed [lindex [lsort -integer -index 1 [lmap entry $sources {
            lassign $entry source_net sx sy
            list $source_net [expr {abs($sx - $x) + abs($sy - $y)}]
        }]] 0 0]
        set buffer [spare_take $kind $x $y "$purpose to slice $slice"]
        set out [odb::dbNet_create $::block "eco_[$buffer getName]_y"]
        spare_connect $buffer A $feed
        spare_connect $buffer Y $out
        foreach term [dict get $groups $slice] {
            spare_connect [$term getInst] [[$term getMTerm] getName] $out
        }
        lappend sources [list $out $x $y]
    }
}

# the gate of the no-pass term drives one strong buffer, which drives the tree
foreach term [$no_pass getITerms] {
    if {[$term isOutputSignal]} {
        lassign [[$term getInst] getLocation] nx ny
    }
}
set no_pass_root [spare_take BUFx5 $nx $ny "no sweep pulse root"]
set no_pass_tree [odb::dbNet_create $block eco_no_pass_tree]
foreach term [$no_pass getITerms] {
    if {![$term isOutputSignal]} {
        spare_connect [$term getInst] [[$term getMTerm] getName] $no_pass_tree
    }
}
spare_connect $no_pass_root A $no_pass
spare_connect $no_pass_root Y $no_pass_tree
band_tree $no_pass_tree BUFx3 "no sweep pulse"

# the epoch to every slice, in place of the tie cells on ctl_spare[1:0], which keep their places with their
# outputs open
# an inverter by each slice's pins drives them, and a trunk buffer by the register feeds the inverters through a
# chain of strong buffers by the pins of the north slices, each of which also feeds the inverter of the slice
# south of it; one net from the register to every inverter broke the slew limit, and a chain of BUFx5 through
# every site missed setup at the west slices
foreach bit {0 1} {
    set spare($bit) [gate eco_core_spare_$bit INVx2 $core.[dict get $anchors epoch,$bit] A $epoch($bit)]
    foreach term [$epoch($bit) getITerms] {
        if {[$term isOutputSignal]} {
            lassign [[$term getInst] getLocation] dx dy
        }
    }
    set trunk_buffer [spare_take BUFx10 $dx $dy "epoch $bit trunk"]
    set trunk [odb::dbNet_create $block eco_epoch_trunk_$bit]
    spare_connect $trunk_buffer A $epoch($bit)
    spare_connect $trunk_buffer Y $trunk
    for {set slice 0} {$slice < 8} {incr slice} {
        lassign [spare_site_point epoch_$slice] x y
        set inverter [spare_take INVx2 $x $y "epoch $bit to slice $slice"]
        set out [odb::dbNet_create $block eco_epoch_${bit}_slice_$slice]
        spare_connect $inverter A $trunk
        spare_connect $inverter Y $out
        set pin [[instance u_slice_$slice] findITerm "ctl_spare\[$bit\]"]
        set tie_net [$pin getNet]
        touch $tie_net
        $pin disconnect
        spare_open_if_unloaded $tie_net
        $pin connect $out
        lappend registers $pin
    }
    band_tree $trunk BUFx10 "epoch $bit" epoch {0 1 2 3}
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

# a net that the change carries more than 80 um from its driver, between the ring node's input stage at the north
# edge and the ring node, takes a strong spare buffer near the driver for its far sinks; buffers of the trees above
# drive their own hops
foreach name [lsort -unique $::spare_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver NULL
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "NULL" || [regexp {^BUF} [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] dx dy
    set far 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || [[[$term getInst] getMaster] isBlock]} continue
        lassign [[$term getInst] getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > 80 * [$block getDbUnitsPerMicron]} {
            set far 1
        }
    }
    if {$far} {
        spare_chain $net [list [list {BUFx[1356]*} $dx $dy]] 80 $name
    }
}

# route the changed nets on the global grid, then mend hold on the change's register inputs with spare buffers
spare_close_ties
spare_release_wires
global_route -end_incremental
spare_hold_rounds $registers $::env(HOLD_SLACK_MARGIN) BUFx2 6

# detailed routing of the changed nets; fill and supplies stay as they are
estimate_parasitics -global_routing
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -verbose 1 -drc_report_iter_step 5
check_antennas
spare_report

estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -through [get_pins -of_objects [get_cells [dict keys $::spare_used]]] \
        -format end -group_path_count 12
    report_checks -corner $corner -path_delay min -through [get_pins -of_objects [get_cells [dict keys $::spare_used]]] \
        -format end -group_path_count 12
    puts "eco wns $corner [format %.1f [worst_slack -corner $corner -max]] ps"
    puts "eco hold $corner [format %.1f [worst_slack -corner $corner -min]] ps"
}

# the RTL register that each spare register now holds, for the proof of the routed netlist
set map [open $::env(RESULTS_DIR)/eco_registers.map w]
dict for {name entry} $::spare_used {
    lassign $entry kind purpose
    if {[regexp {^(SDFH|DFFHQN)} $kind]} {
        puts $map "$name [string map {\\\[ \[ \\\] \]} $purpose]"
    }
}
close $map

write_db $::env(RESULTS_DIR)/$::env(FLC_ECO_RESULT)
