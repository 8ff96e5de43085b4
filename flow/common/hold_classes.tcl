foreach library $::env(HOLD_LIBS) {
    read_liberty $library
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# parasitics: extracted, or the global route's estimate on the same netlist
if {[info exists ::env(HOLD_SPEF)]} {
    read_spef $::env(HOLD_SPEF)
} else {
    foreach script $::env(HOLD_ROUTE_SETUP) {
        source $script
    }
    global_route
    estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

proc is_hold {inst} {
    string match hold* [$inst getName]
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return {none {}}
}

# the clock source of a register: the leaf net, and the gate or port at the head of its buffers
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return {none none}
    }
    set leaf [$iterm getNet]
    if {$leaf eq "NULL"} {
        return {none none}
    }
    set net $leaf
    while 1 {
        lassign [net_driver $net] kind term
        if {$kind ne "iterm"} {
            return [list [$leaf getName] port]
        }
        set driver [$term getInst]
        if {![is_buffer $driver] && ![string match *clkbuf* [$driver getName]]} {
            return [list [$leaf getName] [$driver getName]]
        }
        set net [[input_iterm $driver] getNet]
        if {$net eq "NULL"} {
            return [list [$leaf getName] [$driver getName]]
        }
    }
}

# the start of a hold chain behind buffers: a register, a port, a macro or a gate
proc chain_source {net} {
    while 1 {
        lassign [net_driver $net] kind term
        if {$kind eq "port"} {
            return [list port [$term getName]]
        }
        if {$kind ne "iterm"} {
            return {none {}}
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return [list macro [$inst getName]/[[$term getMTerm] getName]]
        }
        if {[$master isSequential]} {
            return [list register [$inst getName]]
        }
        if {![is_buffer $inst] || [is_hold $inst]} {
            return [list logic [$inst getName]]
        }
        set net [[input_iterm $inst] getNet]
    }
}

proc sink_class {iterm source} {
    lassign $source source_kind source_name
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        if {[string match fakeram* [$master getName]]} {
            return "sram input"
        }
        if {[string match scan_in* $pin]} {
            return "block scan input"
        }
        return "block input"
    }
    if {[$master isSequential]} {
        if {$pin eq "SI"} {
            if {$source_kind ne "register"} {
                return "scan input from $source_kind"
            }
            lassign [clock_source $inst] sink_leaf sink_gate
            lassign [clock_source [[ord::get_db_block] findInst $source_name]] source_leaf source_gate
            if {$sink_leaf eq $source_leaf} {
                return "scan input, one leaf"
            }
            if {$sink_gate eq $source_gate} {
                return "scan input, across leaves"
            }
            return "scan input, across gates"
        }
        if {$source_kind eq "port"} {
            return "port register"
        }
        if {$source_kind eq "macro"} {
            return "register from block"
        }
        return "register data"
    }
    return "logic"
}

# every hold chain from its first buffer down to the cells that it protects
set out [open $::env(HOLD_OUT) w]
puts $out "chain\tchain_buffers\tsink\tclass\tbuffers\tsource\tslack\tchain_delay"
set chains 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set input [input_iterm $inst]
    lassign [net_driver [$input getNet]] kind term
    if {$kind eq "iterm" && [is_hold [$term getInst]]} continue
    incr chains
    set source [chain_source [$input getNet]]
    set start_pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
    set start_arrival [get_property $start_pin arrival_min]
    set queue [list [list [output_net $inst] 1]]
    set rows {}
    set buffers 1
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set sink_inst [$sink getInst]
            if {[is_hold $sink_inst]} {
                lappend queue [list [output_net $sink_inst] [expr {$depth + 1}]]
                incr buffers
                continue
            }
            set name [$sink_inst getName]/[[$sink getMTerm] getName]
            set pin [get_pins $name]
            set slack [get_property $pin slack_min]
            set arrival [get_property $pin arrival_min]
            set delay -
            if {[string is double -strict $arrival] && [string is double -strict $start_arrival]
                && abs($arrival) < 1e6 && abs($start_arrival) < 1e6} {
                set delay [expr {$arrival - $start_arrival}]
            }
            lappend rows "$name\t[sink_class $sink $source]\t$depth\t[join $source :]\t$slack\t$delay"
        }
        foreach bterm [$net getBTerms] {
            set port [get_ports [$bterm getName]]
            lappend rows "[$bterm getName]\toutput port\t$depth\t[join $source :]\t[get_property $port slack_min]\t-"
        }
    }
    foreach row $rows {
        puts $out "[$inst getName]\t$buffers\t$row"
    }
}
close $out
puts "hold chains: $chains"
