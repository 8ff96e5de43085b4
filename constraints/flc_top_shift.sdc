source /opt/signoff/sdc.tcl

set shift_period 10000

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_en is left free, so that its transitions into shift and back to capture are timed at the shift clock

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
set budget [expr {0.4 * $shift_period}]

# key, result and engine links, west and east edges
set core_in [get_ports {key_valid[*] key_tuple0[*] key_tuple1[*] key_seq0[*] key_seq1[*] res_ready
    eng_req_ready eng_rsp_valid eng_rsp_tag[*] eng_rsp_class[*]}]
set core_out [get_ports {key_ready res_valid[*] res_seq0[*] res_seq1[*] res_class0[*] res_class1[*] res_hit0 res_hit1
    eng_req_valid eng_req_key[*] eng_req_tag[*] eng_rsp_ready}]
set_input_delay {*}$core -max $budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $budget $core_out
set_output_delay {*}$core -min 0 $core_out

# register ring, north edge
set ring_in [get_ports {ring_in_* ring_node_id[*]}]
set ring_out [get_ports {ring_out_*}]
set_input_delay {*}$ring -max $budget $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max $budget $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan enable and chains, south edge
# chain 71 holds the ring_clk registers, the others clk registers
# scan_en reaches the registers of both clocks, so it is launched on each and timed within that clock
set core_scan_in [list scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 71} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max $budget [get_ports {scan_in[71]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[71]}]
set_output_delay {*}$ring -max $budget [get_ports {scan_out[71]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[71]}]
set_input_delay {*}$ring -max $budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]

# resets
# both resets assert asynchronously and reach only their synchronizers and the ready gating behind them,
# so each gets a bound of one period in place of a budget, and no hold check
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# the clocks stay asynchronous in shift; crossings keep the functional bound of one core period, which the
# layout already meets, and no hold check. The bound starts at the registers, since the only port that reaches
# both clocks' registers is scan_en, which is timed within each clock above.
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
