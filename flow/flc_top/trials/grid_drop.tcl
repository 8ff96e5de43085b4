# Static drop of one rail of a trial grid, for comparing grids before a layout run; sign-off's ir check is the judge.
# Environment: GRID_ODB, GRID_NET (VDD or VSS), GRID_POWER (lines "instance watts"), GRID_SLICE_W (watts of each slice),
# GRID_SOURCES (lines "layer x y" in um: feed points, each a 1.6 um square), GRID_OUT (voltage file)
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# the platform leaves M8 and M9 and their vias without resistance; these are the extraction rules' figures
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set table [open $::env(GRID_POWER)]
while {[gets $table line] >= 0} {
    set inst [$block findInst [lindex $line 0]]
    if {$inst ne "NULL"} {
        psm::set_inst_power $inst [sta::cmd_scene] [lindex $line 1]
    }
}
close $table
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "flc_slice"} {
        psm::set_inst_power $inst [sta::cmd_scene] $::env(GRID_SLICE_W)
    }
}
set net [$block findNet $::env(GRID_NET)]
foreach port [$net getBTerms] {
    odb::dbBTerm_destroy $port
}
set port [odb::dbBTerm_create $net feed]
set pin [odb::dbBPin_create $port]
set table [open $::env(GRID_SOURCES)]
while {[gets $table line] >= 0} {
    lassign $line layer x y
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - 800}] [expr {$y - 800}] [expr {$x + 800}] [expr {$y + 800}]
}
close $table
$pin setPlacementStatus FIRM
analyze_power_grid -net $::env(GRID_NET) -voltage_file $::env(GRID_OUT)
