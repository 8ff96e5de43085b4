set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ring and test port buffers back to their pins
# global placement keeps every cell out of the edge strips, which also pulls these buffers into the band and leaves
# the port to drive the whole wire across a slice; set next to the pin, each buffer drives that wire instead
set moved 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$port getBBox]
    if {[$box yMin] <= [$die yMin]} {
        set y [expr {[$core yMin] + $row_height}]
    } elseif {[$box yMax] >= [$die yMax]} {
        set y [expr {[$core yMax] - 2 * $row_height}]
    } else {
        continue
    }
    set terms [$net getITerms]
    if {[llength $terms] != 1} continue
    set buffer [[lindex $terms 0] getInst]
    if {![[$buffer getMaster] isCore] || [string match *BUF* [[$buffer getMaster] getName]] == 0} continue
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
    incr moved
}
puts "port buffers set at their pins on the north and south edges: $moved"

# a buffer behind every input port
# the placer's port buffering once left key_valid[0] driving its gate directly; scan_en gets a tree of its own later
set unbuffered [list scan_en]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend unbuffered [get_full_name $source]
    }
}
set added 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $unbuffered} continue
    set terms [$net getITerms]
    if {[llength $terms] == 1 && [string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]} continue
    set box [$port getBBox]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name input_[string map {[ _ ] {}} [$port getName]] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr added
}
puts "port buffers added behind input ports: $added"
