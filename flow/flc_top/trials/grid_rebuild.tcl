# Trial of a supply grid on a routed top: the grid is taken off with every signal wire and built again from the
# grid script in GRID_TCL, which must end by calling pdngen.
# Environment: GRID_ODB (input database), GRID_TCL, GRID_OUT (database written)
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
source $::env(GRID_TCL)
write_db $::env(GRID_OUT)
