# hold repair on the extracted parasitics of the routed database, with incremental routing
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_REPAIR_IN) 5_route.sdc
foreach script $::env(HOLD_REPAIR_SETUP) {
    source $script
}
set_propagated_clock [all_clocks]

# the flow's stages apply its list of excluded cells themselves, so a script run beside them must do so too
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set margin $::env(HOLD_REPAIR_MARGIN)
set spef $::env(RESULTS_DIR)/5_route_hold.spef
define_process_corner -ext_model_index 0 X

proc extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

proc report_hold {label} {
    foreach corner {slow fast} {
        set worst [worst_slack -corner $corner -min]
        puts "hold repair $label: $corner hold [format %.1f $worst] ps, setup [format %.1f [worst_slack -corner $corner -max]] ps"
    }
}

proc hold_failures {margin} {
    set count 0
    foreach corner {slow fast} {
        if {[worst_slack -corner $corner -min] < $margin} {
            incr count
        }
    }
    return $count
}

extract $spef
report_hold extracted

# new cells are placed around the locked base cells, and every net on them is routed again
proc place_and_route_new {label} {
    global base_cells block added spef
    # only the new buffers move
    set frozen {}
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend frozen $inst
        }
    }
    detailed_placement
    foreach inst $frozen {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # every net on a new buffer is routed again
    set rerouted {}
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]]} continue
        incr added
        dict set base_cells [$inst getName] 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set rerouted [$net getName] $net
            }
        }
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "hold repair $label: [dict size $rerouted] nets to route, $added buffers in all"
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    check_placement

    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -output_maze $::env(RESULTS_DIR)/hold_maze.log \
        -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
    global_connect
    extract $spef
}

set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] 1
}
set added 0

# slew misses on long nets that the extracted parasitics show and the routing estimate did not, mended before the
# hold rounds by the same kind of incremental round
if {[info exists ::env(SLEW_REPAIR)] && $::env(SLEW_REPAIR)} {
    remove_fillers
    global_route -start_incremental
    repair_design
    place_and_route_new slew
    report_check_types -max_slew -violators
}
for {set round 1} {$round <= 2 && [hold_failures $margin]} {incr round} {
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $margin {*}$::env(HOLD_REPAIR_ARGS)

    place_and_route_new "round $round"
    report_hold "round $round"
}

# setup ends within SETUP_SWAP_MARGIN of the clock on the extracted parasitics take the SLVT twin of each cell on
# their paths, which keeps every footprint, place and wire, so it comes after the hold rounds' routing
if {[info exists ::env(SETUP_SWAP_MARGIN)] && $::env(SETUP_SWAP_MARGIN) ne ""} {
    set swapped {}
    for {set round 1} {$round <= 3} {incr round} {
        set count 0
        foreach path [find_timing_paths -path_delay max -slack_max $::env(SETUP_SWAP_MARGIN) -group_path_count 200 \
                -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} continue
                set cell [get_cells -of_objects $pin]
                set name [get_property $cell name]
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} continue
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*_ASAP7_75t)_(L|R)$} $master -> stem]} continue
                if {[regexp {^(ICG|TIE|DECAP|FILL|TAP)} $master]} continue
                set twin [get_lib_cells -quiet */${stem}_SL]
                if {$twin eq ""} continue
                # a cell on a path with little hold slack keeps its threshold, since the twin is faster on both
                set hold [get_property $pin slack_min]
                if {$hold eq "" || $hold < 2 * $margin + 5} continue
                replace_cell $cell [lindex $twin 0]
                lappend swapped "$name $master"
                incr count
            }
        }
        puts "setup swap round $round: $count cells to SLVT"
        if {$count == 0} break
    }
    puts "setup swap: [llength $swapped] cells to SLVT"
    report_hold "after the swap"
}

# threshold restore
# The repairs swap cells to SLVT on the estimates of their stage, and many of those paths have slack to spare once
# extracted. A cell whose worst path keeps VT_RESTORE_SLACK ps of setup slack with its RVT twin takes the twin,
# which keeps its footprint, place and wires; clock cells keep theirs, since the tree's balance rests on them.
if {[info exists ::env(VT_RESTORE_SLACK)] && $::env(VT_RESTORE_SLACK) ne ""} {
    set limit $::env(VT_RESTORE_SLACK)
    set restored 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t)_SL$} $master -> stem] || [$inst isDoNotTouch]} continue
        if {[regexp {^(ICG|TIE|DECAP|FILL|TAP)} $master] || [[$inst getMaster] isSequential]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq "" || [[$output getNet] getSigType] eq "CLOCK"} continue
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack < $limit} continue
        set twin [get_lib_cells -quiet */${stem}_R]
        if {$twin eq ""} continue
        # the twin's input pins load the nets in front, so their drivers' paths are judged as well
        set drivers {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
                    lappend drivers $driver [get_property $driver slack_max]
                }
            }
        }
        set cell [get_cells -of_objects $pin]
        replace_cell $cell [lindex $twin 0]
        set worse [expr {[get_property $pin slack_max] < $limit}]
        foreach {driver before} $drivers {
            if {[get_property $driver slack_max] < min($before, $limit)} {
                set worse 1
            }
        }
        if {$worse} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            incr kept
        } else {
            incr restored
        }
    }
    puts "threshold restore: $restored cells back to RVT, $kept kept at SLVT by their paths"
    report_hold "after the restore"
}

# the router must leave no violation behind
if {$added > 0} {
    set channel [open $::env(REPORTS_DIR)/5_route_hold_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    if {$markers > 0} {
        utl::error FLW 50 "hold repair: the router left $markers violations"
    }
}
check_antennas
puts "hold repair: $added buffers added"
orfs_write_db $::env(HOLD_REPAIR_OUT)
