# one corner a session, as the sign-off command times each level
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}

# both levels' final netlists, each slice with its own parasitics
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design flc_top

# port budgets as the top's sign-off counts them
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == flc_slice" u_slice_*]
if {[llength $slices] != 8} {
    puts "FAIL [llength $slices] slice instances found, 8 expected"
    exit 1
}
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

set check $::env(FLAT_CHECK)
set slack [worst_slack -[expr {$check eq "setup" ? "max" : "min"}]]
set negative [total_negative_slack -[expr {$check eq "setup" ? "max" : "min"}]]
report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 5 -format end
report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -fields {fanout cap slew}

puts "FIGURE flat_${check}_slack_ps [format %.1f $slack]"
puts "FIGURE flat_${check}_tns_ps [format %.1f $negative]"
if {$slack < 0} {
    puts "FAIL flat $check slack [format %.1f $slack] ps"
    exit 1
}
puts "PASS flat $check slack [format %.1f $slack] ps"
