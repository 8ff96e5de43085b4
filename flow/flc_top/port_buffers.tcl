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
