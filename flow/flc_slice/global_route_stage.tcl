source $::env(FLC_SLICE_FLOW)/modes.tcl
source [file join [file dirname $::env(FLC_SLICE_FLOW)] common repair_args.tcl]
