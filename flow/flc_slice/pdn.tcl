add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# strap offset
# straps keep clear of the reserved pin access in front of each macro, so search the M5 track
# grid for an offset that leaves those strips free
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set pair [expr {2 * $strap_width + $strap_spacing}]
set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        set edge [expr {double([$box xMax]) / $dbu}]
        lappend strips [list $edge [expr {$edge + $::env(PIN_ACCESS_DEPTH)}]]
    } else {
        set edge [expr {double([$box xMin]) / $dbu}]
        lappend strips [list [expr {$edge - $::env(PIN_ACCESS_DEPTH)}] $edge]
    }
}
set core_x [expr {double([$core xMin]) / $dbu}]
set strap_offset ""
for {set offset 0.3} {$offset < $strap_pitch} {set offset [expr {$offset + 0.048}]} {
    set clear 1
    foreach strip $strips {
        lassign $strip low high
        set first [expr {$core_x + $offset + $strap_pitch * floor(($low - $core_x - $offset) / $strap_pitch)}]
        foreach start [list $first [expr {$first + $strap_pitch}]] {
            if {$start < $high + 0.1 && $start + $pair > $low - 0.1} {
                set clear 0
            }
        }
    }
    if {$clear} {
        set strap_offset $offset
        break
    }
}
if {$strap_offset eq ""} {
    utl::error FLW 2 "no M5 strap offset clears the pin access strips"
}

# standard-cell grid with the slice's supply pins on M5
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macros
# the straps run on over the macros, whose supply pins are M4 bars across their whole width
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}
