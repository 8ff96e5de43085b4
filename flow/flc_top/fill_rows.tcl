# fill before detailed routing
# decap cells placed after routing can come too close to its M1 wires, so the router sees them instead
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
