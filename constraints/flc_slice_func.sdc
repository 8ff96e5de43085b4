source /opt/signoff/sdc.tcl

set core_period 943

# clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# scan_en changes only while the clocks run at the shift period or stand still, so it is held at 0 here
# and its transitions are timed in the shift constraints
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its own delays get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port drive and load
# the views for the top are written without the driver, because the timing model would count it into every arc
set slice_inputs [all_inputs -no_clocks]
set slice_outputs [all_outputs]
if {![info exists ::env(FLC_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $slice_outputs

# band crossings
# every slice port is registered on both sides, and the top keeps 566 ps of each crossing for its register and the band wire
set band [at_mean_arrival clk]
set_input_delay {*}$band -max 566 $slice_inputs

# response ready
# rsp_ready is the one input that is not registered at its pin, since it holds the response port registers,
# so the top drives it from its own response register in front of the slice within 300 ps
set_input_delay {*}$band -max 300 [get_ports rsp_ready]
set_input_delay {*}$band -min 0 $slice_inputs
set_output_delay {*}$band -max 566 $slice_outputs
set_output_delay {*}$band -min 0 $slice_outputs
