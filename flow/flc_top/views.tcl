foreach library $::env(TOP_LIBS) {
    read_liberty $library
}
read_db $::env(TOP_ODB)
read_spef $::env(TOP_SPEF)

# a timer may count the port driver into every arc of the model, so the constraints are read without it
set source [open $::env(TOP_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set copy [file tempfile copy_name flc_top_views.sdc]
puts $copy [join $lines \n]
close $copy

set ::clock_tree_built 1
read_sdc $copy_name
file delete $copy_name
set_propagated_clock [all_clocks]

# a load set after the parasitics is timed wrongly until they are read again
read_spef $::env(TOP_SPEF)

write_timing_model -library_name flc_top $::env(TOP_MODEL)
