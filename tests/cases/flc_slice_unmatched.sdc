# deliberate bad input: a port that the slice does not have, and no clock at all
set_input_delay 100 [get_ports req_vlaid]
