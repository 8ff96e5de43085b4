eval [exec python3 $::env(FLC_TOP_FLOW)/floorplan.py --lef $::env(FLC_SLICE_LEF) --format tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

# key and result links on the west edge, engine links on the east edge, both at the band
set_io_pin_constraint -region left:$band_low-$band_high -pin_names [port_names {key_* res_*}]
set_io_pin_constraint -region right:$band_low-$band_high -pin_names [port_names {eng_*}]

# ring on the north edge above the middle of the band
set ring_low [expr {0.25 * $die_width}]
set ring_high [expr {0.75 * $die_width}]
set_io_pin_constraint -region top:$ring_low-$ring_high -pin_names [port_names {ring_*}]

# clock, resets and test on the south edge
set_io_pin_constraint -region bottom:* -pin_names [port_names {clk rst_n scan_en scan_in[*] scan_out[*]}]
