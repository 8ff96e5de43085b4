# timing repair against the built tree
# the port delays count from the mean clock arrival, which the constraints find only once the tree stands
set ::clock_tree_built 1
read_sdc $::env(FLC_TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(FLC_TOP_FLOW)/change_margin.tcl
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

# hold buffers behind the port buffers
# A hold buffer on a port's own net delays every load of the port, the setup paths among them, so the port nets
# are kept and the repairs pad the branches behind the port buffer that need it.
set kept_nets 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $net setDoNotTouch 1
        incr kept_nets
    }
}
puts "port nets kept from the repairs: $kept_nets"

repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)

# scan enable slew
# the functional constraints hold scan_en at 0, and the timer then drops the slew of its tree, which lifting the case
# alone did not bring back (125 ps against 313 ps in shift on one net of 19 enables), so the tree is repaired with the
# shift mode beside the functional one, with 30% of the limit kept for the step from this estimate to extraction
# the first named mode replaces the default one and drops its constraints, so func is read again under its name
set_mode func
read_sdc $::env(FLC_TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(FLC_TOP_FLOW)/change_margin.tcl
read_sdc -mode shift $::env(FLC_TOP_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
estimate_parasitics -placement
repair_design -slew_margin 30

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
