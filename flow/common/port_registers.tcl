# registers that a port reaches, or that reach a port, through combinational cells alone
proc port_registers {block skipped_ports} {
    set registers {}
    set visited {}
    set front {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $skipped_ports $name] >= 0} continue
        lappend front [$bterm getNet]
    }
    while {[llength $front]} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                set pin [[$iterm getMTerm] getName]
                if {![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL" && $pin ne "CLK"} {
                    dict set registers [$inst getName] $inst
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend front [$output getNet]
                }
            }
        }
    }

    set visited {}
    set front {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        lappend front [$bterm getNet]
    }
    while {[llength $front]} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                if {![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
                    dict set registers [$inst getName] $inst
                }
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend front [$input getNet]
                }
            }
        }
    }
    return $registers
}
