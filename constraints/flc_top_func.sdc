source /opt/signoff/sdc.tcl

set core_period 943
set ring_period 20000

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan_en changes only while the clocks run at the shift period or stand still, so it is held at 0 here
# and its transitions are timed in the shift constraints
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# key and result links, west edge
set west_in [get_ports {key_valid[*] key_tuple0[*] key_tuple1[*] key_seq0[*] key_seq1[*] res_ready}]
set west_out [get_ports {key_ready res_valid[*] res_seq0[*] res_seq1[*] res_class0[*] res_class1[*] res_hit0 res_hit1}]
set_input_delay {*}$core -max 380 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 400 $west_out
set_output_delay {*}$core -min 0 $west_out

# engine links, east edge
set east_in [get_ports {eng_req_ready eng_rsp_valid eng_rsp_tag[*] eng_rsp_class[*]}]
set east_out [get_ports {eng_req_valid eng_req_key[*] eng_req_tag[*] eng_rsp_ready}]
set_input_delay {*}$core -max 500 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 500 $east_out
set_output_delay {*}$core -min 0 $east_out

# register ring, north edge
# the node id strap never changes in operation, and is timed with the ring inputs rather than cut
set ring_in [get_ports {ring_in_* ring_node_id[*]}]
set ring_out [get_ports {ring_out_*}]
set_input_delay {*}$ring -max [expr {0.45 * $ring_period}] $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max [expr {0.45 * $ring_period}] $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# test ports, south edge
# chain 71 holds the ring_clk registers, the others clk registers
set core_scan_in [list scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 71} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_in[71]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[71]}]
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_out[71]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[71]}]

# resets
# both resets assert asynchronously and reach only their synchronizers and the ready gating behind them,
# so each gets a bound of its own clock period in place of a budget, and no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# every crossing goes through a synchronizer or is held data qualified by a synchronized toggle, so its
# delay is bounded to one core period and hold is not checked; the two clocks share no phase
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
