# the epoch change as a metal-only change of the routed slice: every gate and register of the change is a spare
# cell of the base, rewired; no cell is added, removed, moved or resized, fill and taps included
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(ECO_SPARE_LIB)
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]

# the base's own parasitics, for the clock arrival at each spare register
read_spef -corner slow $::env(ECO_BASE_SPEF)
read_spef -corner fast $::env(ECO_BASE_SPEF)

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$inst_name/$pin is not connected"
    }
    return $net
}

# nets take a suffix, since a net and a cell of one name break the netlist
proc make_net {name} {
    return [odb::dbNet_create [ord::get_db_block] "${name}_net"]
}

# a gate of the change: the nearest free spare of its kind to an anchor cell, its pins on the given nets
proc use_spare {purpose kind connections anchor} {
    set inst [spare_take_near $kind $anchor $purpose]
    foreach {pin net} $connections {
        spare_connect $inst $pin $net
    }
    return $inst
}

proc is_scan_pin {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
}

# true when every sink below a buffer or inverter is a scan input
proc feeds_scan_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[is_scan_pin $iterm]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set out [[$iterm getInst] findITerm Y]
        if {$out eq "NULL" || ![regexp {^(BUF|HB|INV)} [$master getName]]} {
            return 0
        }
        if {![feeds_scan_only [$out getNet]]} {
            return 0
        }
    }
    return 1
}

proc reaches_scan {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[is_scan_pin $iterm]} {
            return 1
        }
        set out [[$iterm getInst] findITerm Y]
        if {$out ne "NULL" && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]] && [reaches_scan [$out getNet]]} {
            return 1
        }
    }
    return 0
}

# moves every functional sink of a register's output onto a new net, while scan inputs keep the stored value
# A repair buffer or inverter that drives both is copied onto a spare of its function, and the copy takes its
# functional sinks.
proc move_functional_sinks {from to} {
    set moved 0
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal] || [is_scan_pin $iterm]} {
            continue
        }
        set cell [$iterm getInst]
        set out [$cell findITerm Y]
        if {$out ne "NULL" && [regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
            if {[feeds_scan_only [$out getNet]]} {
                continue
            }
            if {[reaches_scan [$out getNet]]} {
                set kind [expr {[string match INV* [[$cell getMaster] getName]] ? "INVx1" : "BUFx2"}]
                set copy_net [make_net "eco_[$cell getName]"]
                use_spare "copy of [$cell getName]" $kind [list A $to Y $copy_net] $cell
                incr moved [move_functional_sinks [$out getNet] $copy_net]
                continue
            }
        }
        spare_connect $cell [[$iterm getMTerm] getName] $to
        incr moved
    }
    spare_touch $from
    return $moved
}

global_route -start_incremental

# epoch port registers: spare scan flops at the way select, already on an ungated clock leaf and in a chain, since
# the compare, insert, stash and write sites that read them stand around it, 100 um from the pins
# As port registers they must be clocked near the mean of the others, so the earliest-clocked spares are taken.
# Each pin drives the 110 um to the way select through one strong buffer by the pins.
set pin_box [[$block findBTerm {ctl_spare[0]}] getBBox]
set port_x [$pin_box xMin]
set port_y [$pin_box yMin]
lassign [spare_site_point spine] spine_x spine_y
lassign [spare_site_point way_select] select_x select_y
set registers [list [spare_take_early SDFHx* $select_x $select_y 10 "epoch register 0"]]
set steady [spare_take_early SDFHx* $select_x $select_y 10 "epoch steady register"]
# bit 1 takes the first-clocked spare register left, by the pins if the way select has none
lappend registers [spare_take_early SDFHx* $select_x $select_y 200 "epoch register 1"]
set epoch_n {}
set spare {}
set port_registers {}
foreach bit {0 1} {
    set port [$block findNet "ctl_spare\[$bit\]"]
    set buffered [make_net "eco_ctl_spare_$bit"]
    set buffer [spare_take BUFx6f $port_x $port_y "input buffer of ctl_spare\[$bit\]"]
    spare_connect $buffer A $port
    spare_connect $buffer Y $buffered
    set flop [lindex $registers $bit]
    spare_connect $flop D $buffered
    lappend spare $buffered
    lappend epoch_n [[$flop findITerm QN] getNet]
    lappend port_registers $flop
}

# the stash is cleared in the cycle after a change
set same {}
foreach bit {0 1} {
    set net [make_net "eco_epoch_same_$bit"]
    use_spare "epoch compare $bit" XOR2x1 [list A [lindex $epoch_n $bit] B [lindex $spare $bit] Y $net] $steady
    lappend same $net
}
set steady_next [make_net eco_epoch_steady_next]
use_spare "epoch steady" AND2x2 [list A [lindex $same 0] B [lindex $same 1] Y $steady_next] $steady
spare_connect $steady D $steady_next
set epoch_change [[$steady findITerm QN] getNet]
lappend port_registers $steady

# macros of the four ways
set ways {u_memory.u_way_0.u_macro u_memory.u_way_1.u_macro u_memory.u_way_2.u_macro u_memory.g_way_3.u_way_3.u_macro}

# compare sites: the read word's epoch joins the hit register's input
foreach way {0 1 2 3} {
    set macro [lindex $ways $way]
    set flop [find_inst "u_lookup.g_compare\[$way\].u_compare.hit\$_DFF_P_"]
    set matches {}
    foreach bit {0 1} {
        set net [make_net "eco_hit_epoch_${way}_$bit"]
        use_spare "hit epoch $way $bit" XOR2x1 \
            [list A [pin_net $macro "rd_out\[[expr {124 + $bit}]\]"] B [lindex $epoch_n $bit] Y $net] $flop
        lappend matches $net
    }
    set old_next [[$flop findITerm D] getNet]
    set new_next [make_net "eco_hit_next_$way"]
    spare_connect $flop D $new_next
    use_spare "hit next $way" AND3x1 [list A $old_next B [lindex $matches 0] C [lindex $matches 1] Y $new_next] $flop
}

# insert engine: a captured word of another epoch reads as free
foreach way {0 1 2 3} {
    set base [expr {128 * $way}]
    set valid_flop [find_inst "u_insert.word\[[expr {$base + 120}]\]\$_DFF_P_"]
    set mismatches {}
    foreach bit {0 1} {
        set net [make_net "eco_word_epoch_${way}_$bit"]
        use_spare "word epoch $way $bit" XOR2x1 \
            [list A [pin_net "u_insert.word\[[expr {$base + 124 + $bit}]\]\$_DFF_P_" QN] B [lindex $epoch_n $bit] Y $net] \
            $valid_flop
        lappend mismatches $net
    }
    set stored [[$valid_flop findITerm QN] getNet]
    set seen [make_net "eco_word_invalid_$way"]
    if {[move_functional_sinks $stored $seen] == 0} {
        error "[$stored getName] has no functional sink"
    }
    use_spare "word invalid $way" OR3x1 [list A $stored B [lindex $mismatches 0] C [lindex $mismatches 1] Y $seen] $valid_flop
}

# stash: every entry reads as invalid while the epoch changes, and its gate opens to clear it
foreach entry {0 1 2 3 4 5 6 7} {
    set valid_flop [find_inst "u_stash.entry\[[expr {128 * $entry + 120}]\]\$_DFFE_PP_"]
    set stored [[$valid_flop findITerm QN] getNet]
    set seen [make_net "eco_stash_invalid_$entry"]
    if {[move_functional_sinks $stored $seen] == 0} {
        error "[$stored getName] has no functional sink"
    }
    use_spare "stash invalid $entry" OR2x2 [list A $stored B $epoch_change Y $seen] $valid_flop
}
set gate [find_inst u_stash.u_stash_gate.u_icg]
set old_enable [[$gate findITerm ENA] getNet]
set new_enable [make_net eco_stash_enable]
spare_connect $gate ENA $new_enable
use_spare "stash enable" OR2x2 [list A $old_enable B $epoch_change Y $new_enable] $gate

# write data: bits 125:124 carry the epoch, and zero during the sweep
# The old drivers of those bits keep their places with their outputs open.
set sweep_flop [find_inst {u_sweep.active$_DFFE_PP_}]
set not_sweeping [[$sweep_flop findITerm QN] getNet]
set old_write_data {}
foreach bit {0 1} {
    set pin "wd_in\[[expr {124 + $bit}]\]"
    set epoch [make_net "eco_epoch_$bit"]
    use_spare "write epoch inverter $bit" INVx1 [list A [lindex $epoch_n $bit] Y $epoch] $sweep_flop
    set data [make_net "eco_write_epoch_$bit"]
    foreach macro $ways {
        set iterm [[find_inst $macro] findITerm $pin]
        if {[$iterm getNet] ni $old_write_data} {
            lappend old_write_data [$iterm getNet]
        }
        spare_connect [find_inst $macro] $pin $data
    }
    use_spare "write epoch $bit" AND2x2 [list A $epoch B $not_sweeping Y $data] $sweep_flop
}
set opened {}
foreach net $old_write_data {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads == 0 && $driver ne "NULL" && [llength [$net getBTerms]] == 0} {
        lappend opened [[$driver getInst] getName]
        $driver disconnect
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $opened] old write-data drivers left with open outputs: $opened"

# the epoch and its change level reach the compare, insert, stash and write sites through a repeater beside
# their registers
# one BUFx6f beside each register drives the sites, from the pins too, where a second repeater in the spine
# cost more in its own delay than it saved on the wire
foreach net [concat $epoch_n [list $epoch_change]] driver $port_registers {
    lassign [$driver getLocation] dx dy
    spare_chain $net [list [list BUFx6f $dx $dy]] 6 "[$net getName]"
}
spare_close_ties

# route the changed nets on the global grid, then mend hold on the change's registers with spare buffers
spare_release_wires
global_route -end_incremental

set endpoints {}
foreach flop $port_registers {
    lappend endpoints [$flop findITerm D]
}
foreach way {0 1 2 3} {
    lappend endpoints [[find_inst "u_lookup.g_compare\[$way\].u_compare.hit\$_DFF_P_"] findITerm D]
}
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -global_routing
    set short {}
    foreach iterm $endpoints {
        set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == D"]
        set slack [get_property $pin slack_min]
        if {$slack < $margin} {
            lappend short [list $iterm $slack]
        }
    }
    puts "eco: hold round $round, [llength $short] registers of the change under $margin ps"
    if {![llength $short]} {
        break
    }
    global_route -start_incremental
    foreach entry $short {
        lassign $entry iterm slack
        set buffer [spare_buffer_pin $iterm BUFx2 "hold of [[$iterm getInst] getName]"]
        puts "eco: [$buffer getName] in front of [[$iterm getInst] getName]/D at [format %.1f $slack] ps"
    }
    spare_release_wires
    global_route -end_incremental
}

estimate_parasitics -global_routing
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
check_antennas

spare_report

estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -through [get_pins -of_objects [get_cells [dict keys $::spare_used]]] -format end -group_path_count 12
    report_checks -corner $corner -path_delay min -through [get_pins -of_objects [get_cells [dict keys $::spare_used]]] -format end -group_path_count 12
    puts "eco: $corner setup [format %.1f [worst_slack -corner $corner -max]] ps, hold [format %.1f [worst_slack -corner $corner -min]] ps"
}
write_db $::env(ECO_ODB)
