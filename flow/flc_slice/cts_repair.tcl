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

# port branch
# The port delays count from the mean clock arrival at the port registers, and their skew to that mean is
# bounded. The gated port registers sit on the request, response and insert port gates' branches, and the tree
# builder hung the ungated ones on its latest leaves, about 40 ps after them, among other sinks. The ungated port
# registers and the spare flops, which a change may turn into port registers, get a branch of their own: a leaf
# for each group that shared a leaf, all fed by one root buffer from the level of the tree that brings the branch
# nearest the gated port registers' mean arrival. Only that one net of the tree takes a new load.
source $::env(FLC_SLICE_FLOW)/../common/port_registers.tcl
set port_registers [port_registers $block {clk scan_en}]

proc clock_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins [[$pin getInst] getName]/CLK] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc place_at_centre {inst pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $inst setPlacementStatus PLACED
}

set gated_pins {}
set port_groups {}
dict for {name inst} $port_registers {
    set pin [$inst findITerm CLK]
    set leaf [clock_driver [$pin getNet]]
    if {[lsearch -exact $leaves $leaf] >= 0} {
        dict lappend port_groups [$leaf getName] $pin
    } else {
        lappend gated_pins $pin
    }
}
foreach inst [$block getInsts] {
    if {![string match spare_*SDFH* [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    dict lappend port_groups [[clock_driver [$pin getNet]] getName] $pin
}
set target [clock_arrival $gated_pins]
puts [format "port branch: %d port registers, %d gated at %.1f ps" [dict size $port_registers] [llength $gated_pins] $target]

set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] clkbuf_port_root]
set root_net [odb::dbNet_create $block clknet_port_root]
$root_net setSigType CLOCK
[$root findITerm Y] connect $root_net
set branch_pins {}
set port_leaves {}
set index 0
dict for {leaf_name pins} $port_groups {
    set leaf [$block findInst $leaf_name]
    if {$index == 0} {
        set first_leaf $leaf
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "clkbuf_port_$index"]
    place_at_centre $buffer $pins
    lappend port_leaves $buffer
    set net [odb::dbNet_create $block "clknet_port_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
        lappend branch_pins $pin
    }
    incr index
}
place_at_centre $root [lmap buffer $port_leaves {$buffer findITerm A}]

# each level above the first group's old leaf in turn, and each size of the root, keeping the nearest to the target
set source [clock_input $first_leaf]
set best ""
while {$source ne "NULL"} {
    [$root findITerm A] connect $source
    foreach size {16f 12f 8 6f 5 4 3 2} {
        set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_R]
        $root swapMaster $master
        estimate_parasitics -placement
        set arrival [clock_arrival $branch_pins]
        if {$best eq "" || abs($arrival - $target) < $best} {
            set best [expr {abs($arrival - $target)}]
            set best_source $source
            set best_master $master
        }
    }
    [$root findITerm A] disconnect
    set driver [clock_driver $source]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set source [clock_input $driver]
}
[$root findITerm A] connect $best_source
$root swapMaster $best_master

dict for {leaf_name pins} $port_groups {
    set leaf [$block findInst $leaf_name]
    set old_net [[$leaf findITerm Y] getNet]
    if {[llength [$old_net getITerms]] == 1} {
        [$leaf findITerm A] disconnect
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $old_net
    }
}
global_connect
estimate_parasitics -placement
puts [format "port branch: %d sinks on %d leaves, %s from %s, at %.1f ps" [llength $branch_pins] [llength $port_leaves] \
    [$best_master getName] [$best_source getName] [clock_arrival $branch_pins]]
foreach buffer $port_leaves {
    set pins {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    puts [format "port branch: %s drives %d sinks at %.1f ps" [$buffer getName] [llength $pins] [clock_arrival $pins]]
}

set arrivals {}
dict for {name inst} $port_registers {
    lappend arrivals [get_property [get_pins $name/CLK] arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set spread 0.0
foreach arrival $arrivals {
    set spread [expr {max($spread, abs($arrival - $mean))}]
}
puts [format "port branch: port registers within %.1f ps of their mean arrival %.1f ps" $spread $mean]
if {$spread > $::env(PORT_SKEW_LIMIT)} {
    utl::error FLW 31 "port registers [format %.1f $spread] ps from their mean arrival, over $::env(PORT_SKEW_LIMIT) ps"
}
report_clock_skew
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
