eval [exec python3 $::env(FLC_TOP_FLOW)/floorplan.py --lef $::env(FLC_SLICE_LEF) --format tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_middle [expr {($band_low + $band_high) / 2.0}]

proc place_buffer {name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# a net may not share its buffer's name, which the netlist would declare twice
proc drive_pins {inst pins} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_net"]
    [$inst findITerm Y] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

# slice scan enables, split at the port
# each slice spends about 320 ps of the cycle on its own scan enable tree, which leaves the top under 200 ps
# from the south pin to the band, so the slices get a tree of their own apart from the top's scan flops
set port [$block findBTerm scan_en]
set port_x [expr {double([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2 / $dbu}]
set port_y [expr {double([[$port getBBox] yMax]) / $dbu}]
set sides {west {} east {}}
set side_x {west {} east {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "flc_slice"} continue
    set pin [$inst findITerm scan_en]
    set x [expr {double([[$pin getBBox] xMin]) / $dbu}]
    set side [expr {$x < $port_x ? "west" : "east"}]
    dict lappend sides $side $pin
    dict lappend side_x $side $x
}

# trunk from the south strip to the middle of the band, then one branch a side
set trunk [place_buffer scan_en_trunk $port_x [expr {$port_y + 1.0}]]
set hub [place_buffer scan_en_hub $port_x $band_middle]
set branch_inputs {}
dict for {side pins} $sides {
    set positions [dict get $side_x $side]
    set x [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}]
    set branch [place_buffer scan_en_$side $x $band_middle]
    drive_pins $branch $pins
    lappend branch_inputs [$branch findITerm A]
}
drive_pins $hub $branch_inputs
drive_pins $trunk [list [$hub findITerm A]]
[$trunk findITerm A] connect [$port getNet]

foreach name {scan_en_trunk scan_en_hub scan_en_west scan_en_east} {
    set_dont_touch $name
}
puts "scan enable tree to [llength [dict get $sides west]] slices west and [llength [dict get $sides east]] east of x $port_x um"
