# SRAM clock pins onto the register tree
# each macro gets a buffer of its own beside its clock pin, fed from the tree three levels above the
# nearest leaf that reaches clk through buffers alone, never behind a clock gate, since the macros run
# on the free clock
# The macro is clocked about one stage ahead of the registers, since its inputs need 50 ps of hold
# and its write paths have setup to spare; two levels above the leaf cost about 440 hold buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc ungated_leaf {inst port} {
    while {1} {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set input [clock_input $inst]
        if {$input eq "NULL"} {
            return 0
        }
        if {[lsearch -exact [$input getBTerms] $port] >= 0} {
            return 1
        }
        set inst [clock_driver $input]
        if {$inst eq "NULL"} {
            return 0
        }
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set driver [clock_driver [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [lsearch -exact $leaves $driver] < 0 && [ungated_leaf $driver $clock_port]} {
        lappend leaves $driver
    }
}
if {![llength $leaves]} {
    utl::error FLW 30 "no ungated leaf of the clock tree found"
}

set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set parent [clock_driver [clock_input $nearest]]
    if {$parent eq "NULL"} {
        set parent $nearest
    }
    set source [clock_input $parent]
    set upper [clock_driver $source]
    if {$upper ne "NULL" && [string match BUF* [[$upper getMaster] getName]]} {
        set source [clock_input $upper]
    }

    # the buffer stands just outside the 2.16 um keep-out, towards the spine
    set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_macro_$index"]
    set box [$inst getBBox]
    set offset [expr {round(3.0 * $dbu)}]
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
        set buffer_x [expr {$x + $offset}]
    } else {
        set buffer_x [expr {$x - $offset - [[$nearest getMaster] getWidth]}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "%s/clk on %s from %s, above the leaf %s" [$inst getName] [$net getName] [$source getName] [$nearest getName]]
    incr index
}
global_connect

# timing repair against the built tree
# the port delays count from the mean clock arrival, which the constraints find only once the tree stands
source $::env(FLC_SLICE_FLOW)/modes.tcl
estimate_parasitics -placement
report_clock_skew
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
