# reserved pin access
# each macro pin has one free side, so the M4 track in front of it is kept for its own net: M3 and M5 are
# blocked over a strip along the pin edge, and no other net can drop a via onto those tracks before the
# pin's net leaves on M4 (Improving Routability of 3-Dimensional Maze Routing, section 5.2)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round($::env(PIN_ACCESS_DEPTH) * $dbu)}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        set x0 [$box xMax]
        set x1 [expr {$x0 + $depth}]
    } else {
        set x1 [$box xMin]
        set x0 [expr {$x1 - $depth}]
    }

    # one strip for each pin group, from the span of its signal pins
    set spans {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        lappend spans [list [$pin yMin] [$pin yMax]]
    }
    set spans [lsort -integer -index 0 $spans]
    set groups {}
    set low ""
    foreach span $spans {
        lassign $span y0 y1
        if {$low eq ""} {
            set low $y0
            set high $y1
        } elseif {$y0 - $high > round(1.0 * $dbu)} {
            lappend groups [list $low $high]
            set low $y0
            set high $y1
        } else {
            set high [expr {max($high, $y1)}]
        }
    }
    lappend groups [list $low $high]

    foreach group $groups {
        lassign $group y0 y1
        foreach layer {M3 M5} {
            odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [expr {$y0 - $depth}] $x1 [expr {$y1 + $depth}]
        }
    }
    puts "[$inst getName]: [llength $groups] pin groups reserved on M3 and M5"
}
