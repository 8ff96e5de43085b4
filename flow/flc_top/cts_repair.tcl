# timing repair against the built tree
# the port delays count from the mean clock arrival, which the constraints find only once the tree stands
set ::clock_tree_built 1
read_sdc $::env(FLC_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# input port buffers
# the repair may remove the buffer behind a port whose paths have slack, such as a reset, which leaves the
# port driving logic directly, so every input port that drives one buffer alone keeps it
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        set_dont_touch [$inst getName]
    }
}

repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)

# scan enable slew
# the functional constraints hold scan_en at 0, and the timer then drops the slew of its tree; the tree is
# repaired here without the case, with 30% of the limit kept for the step from this estimate to extraction
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports scan_en]

# the later repairs see the tree as a constant with endless slack and would shrink its buffers, so it is kept
set nets [list [[$block findBTerm scan_en] getNet]]
set kept 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set_dont_touch [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
        incr kept
    }
}
puts "scan enable tree kept from later repairs: $kept buffers"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
