source /opt/signoff/sdc.tcl

set shift_period 10000

# clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift
# scan_en is left free, so that its transitions into shift and back to capture are timed at the shift clock

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its own delays get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port drive and load
set slice_inputs [all_inputs -no_clocks]
set slice_outputs [all_outputs]
if {![info exists ::env(FLC_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $slice_outputs

# test ports
# the tester and the top's own chain segments share 40% of the shift period on each side
set test [at_mean_arrival clk]
set_input_delay {*}$test -max [expr {0.4 * $shift_period}] $slice_inputs
set_input_delay {*}$test -min 0 $slice_inputs
set_output_delay {*}$test -max [expr {0.4 * $shift_period}] $slice_outputs
set_output_delay {*}$test -min 0 $slice_outputs
