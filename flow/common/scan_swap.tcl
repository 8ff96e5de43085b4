# scan flops
# every DFFHQN becomes the SDFH of the same drive and threshold, under its own name so that
# equivalence and sign-off still pair it with the RTL's register; SE goes to scan_en, SI is left for the stitch
set block [ord::get_db_block]
set db [ord::get_db]
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}

# synchronizer first stages stay plain flops, so that no chain starts or ends on one
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern [$inst getName]]} {
            set skip 1
        }
    }
    if {$skip} {
        incr kept
        continue
    }
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} {
        utl::error FLW 10 "no scan twin for $name"
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    set register [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $register]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
}
puts "scan: $swapped flops swapped for SDFH, $kept kept out of the chains"
