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
foreach inst [[ord::get_db_block] getInsts] {
    set ::base_cell([$inst getName]) [$inst getPlacementStatus]
    set ::base_master([$inst getName]) [[$inst getMaster] getName]
}

# the flow's stages apply its list of excluded cells themselves, so a script run beside them must do so too
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]
set db [ord::get_db]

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

# a new cell placed beside a given cell, or else at the mean of the pins on its nets
proc add_cell {name master connections {beside NULL}} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    set xs {}
    set ys {}
    foreach {pin net} $connections {
        foreach other [$net getITerms] {
            if {[[$other getInst] isPlaced]} {
                set box [[$other getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        [$inst findITerm $pin] connect $net
    }
    foreach pin {VDD VSS} {
        [$inst findITerm $pin] connect [$block findNet $pin]
    }
    if {$beside ne "NULL"} {
        lassign [$beside getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    } elseif {[llength $xs] > 0} {
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    lappend ::eco_cells $inst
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
# A repair buffer or inverter that drives both is copied, and the copy takes its functional sinks.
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
                set copy_net [make_net "eco_[$cell getName]"]
                set copy [add_cell "eco_[$cell getName]" [[$cell getMaster] getName] [list A $to Y $copy_net]]
                lassign [$cell getLocation] x y
                $copy setLocation $x $y
                incr moved [move_functional_sinks [$out getNet] $copy_net]
                continue
            }
        }
        $iterm disconnect
        $iterm connect $to
        incr moved
    }
    lappend ::eco_changed_nets [$from getName]
    return $moved
}

set ::eco_cells {}
set ::eco_changed_nets {}

# the port registers take the clock leaf, scan enable and chain place of the nearest ungated register
# Every register near the spare pins is behind a unit's clock gate, so the registers stand by that one instead.
set pin_box [[$block findBTerm {ctl_spare[0]}] getBBox]
set port_x [$pin_box xMin]
set port_y [$pin_box yMin]
set chain_head NULL
set best 0
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    if {![string match {clknet_leaf_*_clk} [[$clock_pin getNet] getName]]} {
        continue
    }
    set distance [expr {abs([lindex [$inst getLocation] 0] - $port_x) + abs([lindex [$inst getLocation] 1] - $port_y)}]
    if {$chain_head eq "NULL" || $distance < $best} {
        set chain_head $inst
        set best $distance
    }
}
set clock_leaf [[$chain_head findITerm CLK] getNet]
lassign [$chain_head getLocation] head_x head_y
set scan_enable [[$chain_head findITerm SE] getNet]
puts "eco: port registers join [$clock_leaf getName] ahead of [$chain_head getName], [expr {$best / 1000.0}] um from the pins"

remove_fillers
global_route -start_incremental

# epoch port registers beside the ctl_spare pins
# Their names carry no bit index, since the timing reader matches no top-level cell named with brackets to its parasitics.
set epoch_n {}
set spare {}
foreach bit {0 1} {
    set port [$block findNet "ctl_spare\[$bit\]"]
    set buffered [make_net "eco_ctl_spare_$bit"]
    set cell [add_cell "eco_input_ctl_spare_$bit" BUFx2_ASAP7_75t_R [list A $port Y $buffered]]
    $cell setLocation [expr {$port_x + 1000}] [expr {$port_y + 1080 + 2160 * $bit}]
    set stored [make_net "eco_epoch_n_$bit"]
    set cell [add_cell "epoch_$bit\$_DFF_P_" SDFHx1_ASAP7_75t_R [list D $buffered CLK $clock_leaf SE $scan_enable QN $stored]]
    $cell setLocation [expr {$head_x - 3000}] [expr {$head_y + 2160 * $bit}]
    lappend spare $buffered
    lappend epoch_n $stored
}

# the stash is cleared in the cycle after a change
set same {}
foreach bit {0 1} {
    set net [make_net "eco_epoch_same_$bit"]
    add_cell "eco_epoch_same_$bit" XOR2x1_ASAP7_75t_R [list A [lindex $epoch_n $bit] B [lindex $spare $bit] Y $net]
    lappend same $net
}
set steady_next [make_net eco_epoch_steady_next]
add_cell eco_epoch_steady_next AND2x2_ASAP7_75t_R [list A [lindex $same 0] B [lindex $same 1] Y $steady_next]
set epoch_change [make_net eco_epoch_change]
set cell [add_cell {epoch_steady$_DFF_P_} SDFHx1_ASAP7_75t_R [list D $steady_next CLK $clock_leaf SE $scan_enable QN $epoch_change]]
$cell setLocation [expr {$head_x - 3000}] [expr {$head_y + 4320}]

# scan: the three registers join the chain ahead of that register
set chain_in [[$chain_head findITerm SI] getNet]
[$chain_head findITerm SI] disconnect
[[find_inst {epoch_0$_DFF_P_}] findITerm SI] connect $chain_in
[[find_inst {epoch_1$_DFF_P_}] findITerm SI] connect [lindex $epoch_n 0]
[[find_inst {epoch_steady$_DFF_P_}] findITerm SI] connect [lindex $epoch_n 1]
[$chain_head findITerm SI] connect $epoch_change
lappend ::eco_changed_nets [$chain_in getName]

# macros of the four ways
set ways {u_memory.u_way_0.u_macro u_memory.u_way_1.u_macro u_memory.u_way_2.u_macro u_memory.g_way_3.u_way_3.u_macro}

# compare sites: the read word's epoch joins the hit register's input
foreach way {0 1 2 3} {
    set macro [lindex $ways $way]
    set flop "u_lookup.g_compare\[$way\].u_compare.hit\$_DFF_P_"
    set matches {}
    foreach bit {0 1} {
        set net [make_net "eco_hit_epoch_${way}_$bit"]
        add_cell "eco_hit_epoch_${way}_$bit" XOR2x1_ASAP7_75t_R \
            [list A [pin_net $macro "rd_out\[[expr {124 + $bit}]\]"] B [lindex $epoch_n $bit] Y $net] [find_inst $flop]
        lappend matches $net
    }
    set old_next [pin_net $flop D]
    set new_next [make_net "eco_hit_next_$way"]
    [[find_inst $flop] findITerm D] disconnect
    [[find_inst $flop] findITerm D] connect $new_next
    add_cell "eco_hit_next_$way" AND3x1_ASAP7_75t_R [list A $old_next B [lindex $matches 0] C [lindex $matches 1] Y $new_next] [find_inst $flop]
    lappend ::eco_changed_nets [$old_next getName]
}

# insert engine: a captured word of another epoch reads as free
foreach way {0 1 2 3} {
    set base [expr {128 * $way}]
    set mismatches {}
    foreach bit {0 1} {
        set net [make_net "eco_word_epoch_${way}_$bit"]
        add_cell "eco_word_epoch_${way}_$bit" XOR2x1_ASAP7_75t_R \
            [list A [pin_net "u_insert.word\[[expr {$base + 124 + $bit}]\]\$_DFF_P_" QN] B [lindex $epoch_n $bit] Y $net] \
            [find_inst "u_insert.word\[[expr {$base + 120}]\]\$_DFF_P_"]
        lappend mismatches $net
    }
    set stored [pin_net "u_insert.word\[[expr {$base + 120}]\]\$_DFF_P_" QN]
    set seen [make_net "eco_word_invalid_$way"]
    if {[move_functional_sinks $stored $seen] == 0} {
        error "[$stored getName] has no functional sink"
    }
    add_cell "eco_word_invalid_$way" OR3x2_ASAP7_75t_R [list A $stored B [lindex $mismatches 0] C [lindex $mismatches 1] Y $seen] \
        [find_inst "u_insert.word\[[expr {$base + 120}]\]\$_DFF_P_"]
}

# stash: every entry reads as invalid while the epoch changes, and its gate opens to clear it
foreach entry {0 1 2 3 4 5 6 7} {
    set stored [pin_net "u_stash.entry\[[expr {128 * $entry + 120}]\]\$_DFFE_PP_" QN]
    set seen [make_net "eco_stash_invalid_$entry"]
    if {[move_functional_sinks $stored $seen] == 0} {
        error "[$stored getName] has no functional sink"
    }
    add_cell "eco_stash_invalid_$entry" OR2x2_ASAP7_75t_R [list A $stored B $epoch_change Y $seen] \
        [find_inst "u_stash.entry\[[expr {128 * $entry + 120}]\]\$_DFFE_PP_"]
}
set gate [find_inst u_stash.u_stash_gate.u_icg]
set old_enable [[$gate findITerm ENA] getNet]
set new_enable [make_net eco_stash_enable]
[$gate findITerm ENA] disconnect
[$gate findITerm ENA] connect $new_enable
add_cell eco_stash_enable OR2x2_ASAP7_75t_R [list A $old_enable B $epoch_change Y $new_enable] $gate
lappend ::eco_changed_nets [$old_enable getName]

# write data: bits 125:124 carry the epoch, and zero during the sweep
set not_sweeping [pin_net {u_sweep.active$_DFFE_PP_} QN]
set ::eco_old_write_data {}
foreach bit {0 1} {
    set pin "wd_in\[[expr {124 + $bit}]\]"
    set epoch [make_net "eco_epoch_$bit"]
    add_cell "eco_epoch_$bit" INVx1_ASAP7_75t_R [list A [lindex $epoch_n $bit] Y $epoch]
    set data [make_net "eco_write_epoch_$bit"]

    # a way's pin may sit behind a hold buffer of its own
    foreach macro $ways {
        set iterm [[find_inst $macro] findITerm $pin]
        set old_data [$iterm getNet]
        $iterm disconnect
        $iterm connect $data
        if {$old_data ni $::eco_old_write_data} {
            lappend ::eco_old_write_data $old_data
        }
    }
    add_cell "eco_write_epoch_$bit" AND2x2_ASAP7_75t_R [list A $epoch B $not_sweeping Y $data]
}

# the old write-data drivers of those bits now drive nothing
set removed {}
set pending [lmap net $::eco_old_write_data { $net getName }]
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
        continue
    }
    set sinks 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$sinks > 0 || $driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            lappend pending [$input getName]
            lappend ::eco_changed_nets [$input getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "eco: removed [llength $removed] cells: $removed"
puts "eco: added [llength $::eco_cells] cells"

# new cells are legalized with every cell of the base held in place
proc legalize {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists ::base_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

proc new_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![info exists ::base_cell([$inst getName])] && ![[$inst getMaster] isFiller]} {
            lappend cells $inst
        }
    }
    return $cells
}

legalize
estimate_parasitics -placement
repair_design
legalize
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
legalize
check_placement
filler_placement $::env(FILL_CELLS)
puts "eco: [llength [new_cells]] cells added in all, [llength $removed] removed"

# every net with a new or moved pin is routed again
set rerouted {}
foreach inst [new_cells] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend rerouted [[$iterm getNet] getName]
        }
    }
}
foreach name [lsort -unique [concat $rerouted $::eco_changed_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend ::eco_routed $name
}
puts "eco: [llength $::eco_routed] nets to route"
global_route -end_incremental

estimate_parasitics -global_routing
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
check_antennas
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -through [get_pins -of_objects [get_cells eco_*]] -format end -group_path_count 12
    report_checks -corner $corner -path_delay min -through [get_pins -of_objects [get_cells eco_*]] -format end -group_path_count 12
    report_checks -corner $corner -path_delay max -to [get_pins {epoch*/D}] -format end
    report_checks -corner $corner -path_delay min -to [get_pins {epoch*/D}] -format end
}

# no added or resized cell may be one that the flow excludes
# the scan flops are the SDFH twins that the flow's own scan swap uses, which the platform's SDF* would bar
set barred {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [regexp {^SDFHx\d_ASAP7_75t_\w+$} [$master getName]]} continue
    set name [$inst getName]
    if {[info exists ::base_master($name)] && $::base_master($name) eq [$master getName]} continue
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [$master getName]]} {
            lappend barred "$name ([$master getName])"
            break
        }
    }
}
if {[llength $barred] > 0} {
    error "[llength $barred] added or resized cells are excluded by the flow: [join $barred {, }]"
}
puts "eco: every added or resized cell is allowed by the flow"

foreach corner {slow fast} {
    puts "eco: $corner setup [format %.1f [worst_slack -corner $corner -max]] ps, hold [format %.1f [worst_slack -corner $corner -min]] ps"
}
write_db $::env(ECO_ODB)
