add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# band rails and straps, top mesh on M8 and M9
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# the default via arrays between M6 and M7 and between M8 and M9 break the kit's cut spacing
# M6 is horizontal and the kit allows it at most 0.64 um tall (M6.W.2): a stack from an M5 strap up to a 1.6 um M8 strap
# left 1.5 um tall M6 landings, so the stacks keep at most five rows of cuts
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices fed over their M5 supply pins
# each slice's pins are 0.12 um wide M5 straps on a 5.4 um pitch, which alone carried its 39 mA to the M8 straps with
# a drop of over 5%; an M6 and M7 mesh over each slice ties them together at every 2.16 um and carries the current up
# to M8 on every 2.7 um; it stays 2 um clear of the slice's signal pin edge, where the top reaches its pins, and of
# its far edge, where the M8 strap across the edge also takes the stacks from the edge strip's M5 straps (with the mesh
# reaching that strap, its M7 came 55 nm from their M7 landings, an M7 spacing marker)
# the keep-outs exist only while the grid is built
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::flc_slice_edge_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "flc_slice"} continue
    set box [$inst getBBox]
    # at the signal pin edge 2 um on both sides of it; at the far edge inside the slice only, so that the stacks of
    # the strip beyond it keep their M6 and M7
    if {[$inst getOrient] in {R0 MY}} {
        set spans [list [expr {[$box yMin] - 2000}] [expr {[$box yMin] + 2000}] [expr {[$box yMax] - 2000}] [$box yMax]]
    } else {
        set spans [list [expr {[$box yMax] - 2000}] [expr {[$box yMax] + 2000}] [$box yMin] [expr {[$box yMin] + 2000}]]
    }
    foreach {low high} $spans {
        foreach layer {M6 M7} {
            lappend ::flc_slice_edge_keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {[$box xMin] - 2000}] $low [expr {[$box xMax] + 2000}] $high]
        }
    }
}
# the mesh ends at the slices' upper and lower edges, and reaches 1 um into the channels beside them
define_pdn_grid -macro -cells flc_slice -name slice_grid -voltage_domains CORE -halo {1 0 1 0}
add_pdn_stripe -grid slice_grid -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid slice_grid -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_connect -grid slice_grid -layers {M5 M6} -cut_pitch 0.114
add_pdn_connect -grid slice_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slice_grid -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid slice_grid -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
