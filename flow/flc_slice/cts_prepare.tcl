# SRAM clock pins
# the tree builder would give the macros a tree of their own, clocked well ahead of the registers,
# so their clock pins leave the clock net here and join the register tree once it is built
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set iterm [$inst findITerm clk]
    puts "[$inst getName]/clk taken off [[$iterm getNet] getName]"
    $iterm disconnect
}

# scan enable port buffer
# the placer's port buffering passes over scan_en, which the functional constraints hold constant
set block [ord::get_db_block]
set port [[$block findBTerm scan_en] getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port_buffer \
    -location [list [expr {double([$port xMin]) / $dbu}] [expr {double([$port yMax]) / $dbu + 1.0}]]
