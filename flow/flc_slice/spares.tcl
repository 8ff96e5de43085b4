# spare cells of the slice, site by site (the floorplan document's spare-cell section gives the reasons)
# Each site holds twice the cells that the epoch change of release 1.1 took there, by kind, so that a second change
# of that size still finds its cells, with buffers for the repairs that a change brings.
set spare_sites_text {
    compare_0 {u_lookup.g_compare[0].u_compare.hit$_DFF_P_}
        {XOR2x1 4 AND3x1 2 NAND2x1 1 NOR2x1 1 INVx1 1 BUFx2 2}
    compare_1 {u_lookup.g_compare[1].u_compare.hit$_DFF_P_}
        {XOR2x1 4 AND3x1 2 NAND2x1 1 NOR2x1 1 INVx1 1 BUFx2 2}
    compare_2 {u_lookup.g_compare[2].u_compare.hit$_DFF_P_}
        {XOR2x1 4 AND3x1 2 NAND2x1 1 NOR2x1 1 INVx1 1 BUFx2 2}
    compare_3 {u_lookup.g_compare[3].u_compare.hit$_DFF_P_}
        {XOR2x1 4 AND3x1 2 NAND2x1 1 NOR2x1 1 INVx1 1 BUFx2 2}
    insert_0 {u_insert.word[120]$_DFF_P_}
        {XOR2x1 4 OR3x1 2 NAND2x1 1 NOR2x1 1 INVx1 1 BUFx2 2}
    insert_1 {u_insert.word[248]$_DFF_P_}
        {XOR2x1 4 OR3x1 2 NAND2x1 1 NOR2x1 1 INVx1 1 BUFx2 2}
    insert_2 {u_insert.word[376]$_DFF_P_}
        {XOR2x1 4 OR3x1 2 NAND2x1 1 NOR2x1 1 INVx1 1 BUFx2 2}
    insert_3 {u_insert.word[504]$_DFF_P_}
        {XOR2x1 4 OR3x1 2 NAND2x1 1 NOR2x1 1 INVx1 1 BUFx2 2}
    stash {u_stash.u_stash_gate.u_icg u_stash.entry[120]$_DFFE_PP_ u_stash.entry[248]$_DFFE_PP_
           u_stash.entry[376]$_DFFE_PP_ u_stash.entry[504]$_DFFE_PP_ u_stash.entry[632]$_DFFE_PP_
           u_stash.entry[760]$_DFFE_PP_ u_stash.entry[888]$_DFFE_PP_ u_stash.entry[1016]$_DFFE_PP_}
        {OR2x2 18 NAND2x1 2 NOR2x1 2 INVx1 2 BUFx2 2}
    write_data {u_sweep.active$_DFFE_PP_}
        {AND2x2 4 INVx1 4 NAND2x1 1 NOR2x1 1 BUFx4 2 BUFx2 2}
    way_select {u_lookup.read_other_hit$_DFF_P_}
        {NAND2x1 4 NOR2x1 4 INVx1 4 AND2x2 3 OR2x2 2 AOI22x1 2 OAI22x1 2 XOR2x1 4 XNOR2x1 2 BUFx2 4 BUFx4 2 BUFx6f 4
         SDFHx1@clk 2}
    spine {pin:ctl_spare[0] u_lookup.read_other_hit$_DFF_P_}
        {BUFx6f 2 BUFx4 2 BUFx2 2 INVx1 2}
    ports {pin:ctl_spare[0] pin:ctl_spare[1] pin:ctl_spare[2] pin:ctl_spare[3]}
        {SDFHx1@clk 6 XOR2x1 2 AND2x2 1 INVx1 2 NAND2x1 1 NOR2x1 1 BUFx2 14 BUFx4 4 BUFx6f 2}
}
set spare_sites {}
foreach {name anchors kinds} $spare_sites_text {
    lappend spare_sites [list $name $anchors $kinds]
}
