foreach lef $::env(TOP_PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_PICTURE_DEF)

# the supply mesh on M8 and M9 covers the whole die, so it is dropped from this scratch session
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

gui::fit
set height [ord::dbu_to_microns [[$block getBBox] getDY]]
save_image -resolution [expr {$height / 900.0}] $::env(TOP_PICTURE_PNG)
