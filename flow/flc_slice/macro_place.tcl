set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ways by the last number in the instance name, west column first
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set way [lindex [regexp -all -inline {\d+} [$inst getName]] end]
        lappend macros [list $way [$inst getName] $inst]
    }
}
set macros [lsort -integer -index 0 $macros]
if {[llength $macros] != 4} {
    utl::error FLW 1 "flc_slice needs four fakeram_256x128 macros, found [llength $macros]"
}

set master [[lindex $macros 0 2] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# track grid of the pins
# every pin sits on an M4 track, so the lower macro's origin is a multiple of the M4 pitch and
# the flipped upper macro's is offset by half a pitch; the two stand 0.072 um apart, because both
# carry an M4 obstruction over their whole area and wide M4 needs that spacing
set track [expr {round(0.048 * $dbu)}]
set upper_y [expr {[$core yMax] - $height}]
set upper_y [expr {$upper_y - (($upper_y - $track / 2) % $track)}]
set lower_y [expr {$upper_y - $height - 3 * $track / 2}]
set west_x [$core xMin]
set east_x [expr {[$core xMax] - $width}]

# two columns with the logic spine between them
# the west pair is mirrored to face its pins east, and each upper macro is flipped in y
# so that the address and control pins of all four meet at the middle of the spine
set places [list \
    [list $west_x $lower_y MY] \
    [list $west_x $upper_y R180] \
    [list $east_x $lower_y R0] \
    [list $east_x $upper_y MX]]

foreach macro $macros place $places {
    lassign $macro way name inst
    lassign $place x y orient
    place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%s %s at %.3f %.3f" $name $orient [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# keep-outs at the pin edges
# rows are cut there by the tap step too, and the blockages keep the cut visible to later steps and checks
set keepout [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach macro $macros {
    set inst [lindex $macro 2]
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        set x0 [$box xMax]
        set x1 [expr {$x0 + $keepout}]
    } else {
        set x1 [$box xMin]
        set x0 [expr {$x1 - $keepout}]
    }
    odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
}
