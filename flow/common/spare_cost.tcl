# area and leakage of a level's spare cells and their tie cells, at the typical corner, against the whole level
foreach library $::env(COST_LIBS) {
    read_liberty $library
}
read_verilog $::env(COST_NETLIST)
link_design $::env(COST_TOP)

set spare_area 0.0
set tie_area 0.0
set cell_area 0.0
set spares 0
set ties 0
set cells 0
foreach cell [get_cells *] {
    set lib_cell [get_lib_cells -of_objects $cell]
    set master [get_property $lib_cell name]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [get_property $lib_cell is_memory] || $master eq "flc_slice"} {
        continue
    }
    set area [get_property $lib_cell area]
    set name [get_property $cell name]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_*_tie_* $name]} {
        incr ties
        set tie_area [expr {$tie_area + $area}]
    } elseif {[string match spare_* $name]} {
        incr spares
        set spare_area [expr {$spare_area + $area}]
    }
}
puts [format "cost cells %d spares %d ties %d share %.2f%%" $cells $spares $ties [expr {100.0 * ($spares + $ties) / $cells}]]
puts [format "cost area cells %.1f um2 spares %.1f um2 ties %.1f um2 share %.2f%%" $cell_area $spare_area $tie_area \
    [expr {100.0 * ($spare_area + $tie_area) / $cell_area}]]

set spare_leakage 0.0
set cell_leakage 0.0
foreach cell [get_cells *] {
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [get_property [get_lib_cells -of_objects $cell] is_memory] || $master eq "flc_slice"} {
        continue
    }
    set leakage [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]
    set cell_leakage [expr {$cell_leakage + $leakage}]
    if {[string match spare_* [get_property $cell name]]} {
        set spare_leakage [expr {$spare_leakage + $leakage}]
    }
}
puts [format "cost leakage cells %.3f uW spares %.3f uW share %.2f%%" [expr {1e6 * $cell_leakage}] [expr {1e6 * $spare_leakage}] \
    [expr {100.0 * $spare_leakage / $cell_leakage}]]
