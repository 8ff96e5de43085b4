# spare cells of the top, site by site (the floorplan document's spare-cell section gives the reasons)
# Each site holds twice the cells that the epoch change of release 1.1 took there, by kind, so that a second change
# of that size still finds its cells, with buffers for the repairs that a change brings.
set spare_sites_text {
    ring_in {u_ring_node.in_valid$_DFF_P_ u_ring_node.in_node[0]$_DFF_P_ u_ring_node.in_node[3]$_DFF_P_
             u_ring_node.in_write$_DFF_P_}
        {XNOR2x1 8 AND4x1 8 AND5x1 2 INVx1 6 NAND2x1 2 NOR2x1 2 BUFx2 2 BUFx5 2 BUFx10 2}
    ring_node {u_ring_node.flush_request$_DFFE_PP_}
        {INVx1 18 NOR3x1 6 AND3x1 2 XNOR2x1 6 OAI21x1 2 XOR2x1 4 NAND3x1 2 AOI22x1 6 NAND2x1 4 AO21x1 6
         AND2x2 8 NOR2x1 8 AO22x1 4 BUFx2 4 BUFx3 4 SDFHx1@ring_clk 26 DFFHQNx1@ring_clk 8}
    flush {u_flush_control.flush_ack$_DFFE_PP_}
        {INVx1 34 INVx2 4 AND3x1 10 NOR2x1 10 AO22x1 10 AND2x2 16 NAND2x1 14 NAND3x1 2 AOI22x1 4 AOI21x1 4
         AND4x1 2 OAI21x1 8 OA21x2 2 AOI211x1 2 AO211x2 2 AO21x1 2 NOR3x1 2 OR2x2 4 OR3x1 2
         BUFx2 4 BUFx3 6 BUFx5 2 BUFx10 2 SDFHx1@clk 26 DFFHQNx1@clk 2}
    slice_0 {g_slice[0].u_port.ctl_flush$_DFF_P_} {AND2x2 2 NAND2x1 1 NOR2x1 1 BUFx3 2}
    slice_1 {g_slice[1].u_port.ctl_flush$_DFF_P_} {AND2x2 2 NAND2x1 1 NOR2x1 1 BUFx3 2}
    slice_2 {g_slice[2].u_port.ctl_flush$_DFF_P_} {AND2x2 2 NAND2x1 1 NOR2x1 1 BUFx3 2}
    slice_3 {g_slice[3].u_port.ctl_flush$_DFF_P_} {AND2x2 2 NAND2x1 1 NOR2x1 1 BUFx3 2}
    slice_4 {g_slice[4].u_port.ctl_flush$_DFF_P_} {AND2x2 2 NAND2x1 1 NOR2x1 1 BUFx3 2}
    slice_5 {g_slice[5].u_port.ctl_flush$_DFF_P_} {AND2x2 2 NAND2x1 1 NOR2x1 1 BUFx3 2}
    slice_6 {g_slice[6].u_port.ctl_flush$_DFF_P_} {AND2x2 2 NAND2x1 1 NOR2x1 1 BUFx3 2}
    slice_7 {g_slice[7].u_port.ctl_flush$_DFF_P_} {AND2x2 2 NAND2x1 1 NOR2x1 1 BUFx3 2}
    epoch_0 {pin:u_slice_0/ctl_spare[0] pin:u_slice_0/ctl_spare[1]} {INVx2 2 BUFx10 2}
    epoch_1 {pin:u_slice_1/ctl_spare[0] pin:u_slice_1/ctl_spare[1]} {INVx2 2 BUFx10 2}
    epoch_2 {pin:u_slice_2/ctl_spare[0] pin:u_slice_2/ctl_spare[1]} {INVx2 2 BUFx10 2}
    epoch_3 {pin:u_slice_3/ctl_spare[0] pin:u_slice_3/ctl_spare[1]} {INVx2 2 BUFx10 2}
    epoch_4 {pin:u_slice_4/ctl_spare[0] pin:u_slice_4/ctl_spare[1]} {INVx2 2 BUFx10 2}
    epoch_5 {pin:u_slice_5/ctl_spare[0] pin:u_slice_5/ctl_spare[1]} {INVx2 2 BUFx10 2}
    epoch_6 {pin:u_slice_6/ctl_spare[0] pin:u_slice_6/ctl_spare[1]} {INVx2 2 BUFx10 2}
    epoch_7 {pin:u_slice_7/ctl_spare[0] pin:u_slice_7/ctl_spare[1]} {INVx2 2 BUFx10 2}
}
set spare_sites {}
foreach {name anchors kinds} $spare_sites_text {
    lappend spare_sites [list $name $anchors $kinds]
}
