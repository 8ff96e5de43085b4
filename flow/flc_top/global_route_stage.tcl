source $::env(FLC_TOP_FLOW)/global_route.tcl
source [file join [file dirname $::env(FLC_TOP_FLOW)] common repair_args.tcl]
