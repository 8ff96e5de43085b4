eval [exec python3 $::env(FLC_TOP_FLOW)/floorplan.py --lef $::env(FLC_SLICE_LEF) --format tcl]
set block [ord::get_db_block]

# slice instances by master
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "flc_slice"} {
        # u_slice_N as written, or u_slice under generate block N
        if {![regexp {u_slice_(\d+)$} [$inst getName] -> index]
            && ![regexp {\[(\d+)\\?\]\.u_slice$} [$inst getName] -> index]} {
            error "slice instance [$inst getName] carries no slice number"
        }
        dict set slices u_slice_$index $inst
    }
}
if {[dict size $slices] != [llength $slice_slots]} {
    error "found [dict size $slices] slices, the floorplan has [llength $slice_slots]"
}

# slices on the grid, port edges facing the band
foreach slot $slice_slots {
    lassign $slot name x y orientation
    set inst [dict get $slices $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

# rows in the band and in the strips along the north and south edges
# rows beside the slices are removed, because channels of 10 um are too short for taps; the edge strips keep
# the buffers of the ring and test ports next to their pins, so that no port drives a wire across a slice
set dbu [$block getDbUnitsPerMicron]
set slice_spans {}
dict for {name inst} $slices {
    set box [$inst getBBox]
    lappend slice_spans [list [$box yMin] [$box yMax]]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach span $slice_spans {
        lassign $span low high
        if {[$box yMax] > $low && [$box yMin] < $high} {
            odb::dbRow_destroy $row
            break
        }
    }
}
puts "rows kept in the band ($band_low to $band_high um) and edge strips: [llength [$block getRows]]"

# soft blockages outside the band
# global placement otherwise pulls the counters and the ring node toward the north pins, about 180 um from the
# band that holds their loads on the core clock. Repair buffers may still be placed in the strips next to the pins.
set core [$block getCoreArea]
foreach span [list [list [$core yMin] [expr {round($band_low * $dbu)}]] [list [expr {round($band_high * $dbu)}] [$core yMax]]] {
    lassign $span low high
    set blockage [odb::dbBlockage_create $block [$core xMin] $low [$core xMax] $high]
    $blockage setSoft
}
puts "soft placement blockages below $band_low um and above $band_high um"
