read_db $::env(SLICE_ODB)
if {[info exists ::env(SLICE_DEF)]} {
    write_def $::env(SLICE_DEF)
}
write_verilog -remove_cells {TAPCELL*} $::env(SLICE_NETLIST_OUT)
