set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# libraries
# the first library sets the units, so macro views come last
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# registers
# keep every register of the source, so that the rtl check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top -library_dir $::env(SYNTH_RTL_DIR) {*}$::env(SYNTH_SOURCES)

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $::env(SYNTH_STAGES)

write_netlist $::env(SYNTH_NETLIST)
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 10 > $reports/paths.txt

# threshold mix
# the specification caps SLVT at 28% of cells; LVT and RVT are free
set total 0
set fastest 0
set flops 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
        incr fastest
    }
    if {[string match DFFHQN* $master]} {
        incr flops
    }
    if {![string match fakeram* $master]} {
        set area [expr {$area + [get_property $cell area]}]
    }
}
set share [expr {100.0 * $fastest / $total}]
set summary [open $reports/summary.txt w]
puts $summary [format "cells %d\nflops %d\nslvt_cells %d\nslvt_pct %.1f\nstd_cell_area_um2 %.1f" $total $flops $fastest $share $area]
close $summary
puts [format "cells %d, SLVT %d (%.1f%%), standard-cell area %.1f um2" $total $fastest $share $area]
if {$share >= $::env(SYNTH_SLVT_MAX_PCT)} {
    puts "SLVT share $share% is not below $::env(SYNTH_SLVT_MAX_PCT)%"
    exit 1
}
