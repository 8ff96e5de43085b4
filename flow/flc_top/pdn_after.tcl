# the keep-outs at the slices' edges served the grid alone
foreach keepout $::flc_slice_edge_keepouts {
    odb::dbObstruction_destroy $keepout
}
