# grid resistance above M7
# the platform gives M8 and M9 none, which stops the grid analysis; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
