# tester clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode stays free. The tester holds it at 1 through shift, which opens
# every clock gate, but OpenSTA passes no clock edge through a gate whose test
# enable is a constant 1, so that case would leave every flop behind a gate
# unclocked and its scan links untimed. Free, the gates pass the clock, and
# this is the shift constraint set that the hand-off carries.

# drivers and loads
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port
# the tester drives and samples every pin in the middle of its period
set tester_delay [expr {0.50 * $clk_period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $tester_delay $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $tester_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
