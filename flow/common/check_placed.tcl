# holds a placed database to what CI must catch before routing:
# an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# constraints that match nothing
foreach sdc $::env(CHECK_SDC) {
    sta::redirect_string_begin
    read_sdc $sdc
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[string match "*not found*" $line]} {
            lappend failures "$sdc: $line"
        }
    }
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set text [sta::redirect_string_end]
if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
    lappend failures "$count unconstrained endpoints, the first: [lrange [split [string trim $text] "\n"] 1 5]"
}

# macros inside the die, on the grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend failures "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failures "macro $name at ($x, $y) is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 5} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 5} {
    lappend failures "[expr {$open_supplies - 5}] more supply pins are not on a supply net"
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "placed database check passed: [llength $macros] macros, constraints all matched, every endpoint constrained"
