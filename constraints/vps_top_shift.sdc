# tester clocks
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $clk_period [get_ports hclk]

# Every chain keeps to one clock, so no shift path runs between the two. The
# paths between them end on data pins, which no flop takes while scan_en is
# high, and the trees' latencies differ by 760 ps (run r26). They are bound to
# one tester period and have no hold check.
set crossing_bound $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $crossing_bound
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $crossing_bound
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so their own delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode stays free. The tester holds it at 1 through shift, which opens
# every clock gate, but OpenSTA passes no clock edge through a gate whose test
# enable is a constant 1, so that case would leave every flop behind a gate
# unclocked and its scan links untimed. Free, the gates pass the clock, and
# this is the shift constraint set that the hand-off carries.

# The tester holds both resets high through shift, as the interface states for
# test mode, and the scan shift simulation drives them so. Timed from the
# tester's edge instead, rst_n missed hold at its synchronizer by 94.6 ps (run
# r28), on a data pin that no flop takes while scan_en is high.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]

# every port
# the tester drives and samples each pin in the middle of its period
set tester_delay [expr {0.50 * $clk_period}]
# scan chain 64 holds the hclk flops, every other chain the clk flops
set ahb_chain 64
set main_scan_inputs {}
set main_scan_outputs {}
for {set chain 0} {$chain < $ahb_chain} {incr chain} {
  lappend main_scan_inputs "scan_in\[$chain\]"
  lappend main_scan_outputs "scan_out\[$chain\]"
}
set ahb_inputs [concat [get_ports -filter "direction == input" {ahb_* hresetn}] [get_ports "scan_in\[$ahb_chain\]"]]
set ahb_outputs [concat [get_ports -filter "direction == output" {ahb_*}] [get_ports "scan_out\[$ahb_chain\]"]]
set main_inputs [concat [get_ports -filter "direction == input" {prim_* rec_* clip_* reissue_* scan_en test_mode rst_n}] [get_ports $main_scan_inputs]]
set main_outputs [concat [get_ports -filter "direction == output" {prim_* rec_* clip_* reissue_*}] [get_ports $main_scan_outputs]]
set_input_delay {*}$outside -max $tester_delay $main_inputs
set_input_delay {*}$outside -min 0 $main_inputs
set_output_delay {*}$outside -max $tester_delay $main_outputs
set_output_delay {*}$outside -min 0 $main_outputs
set_input_delay {*}$ahb_outside -max $tester_delay $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max $tester_delay $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs
