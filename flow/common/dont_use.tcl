# the stock floorplan stage repairs setup before any stage applies the excluded-cell list, so it is applied here
set_dont_use $::env(DONT_USE_CELLS)
