# clocks
set clk_period 909
set hclk_period 2000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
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

# functional mode: scan shift off and every clock gate under its own enable
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]

# primitive input
# the geometry stage upstream keeps 65% of the period, from its register to our pins
set prim_delay [expr {0.65 * $clk_period}]
set prim_inputs [get_ports {prim_valid prim_first prim_x[*] prim_y[*] prim_tag[*] prim_multicast prim_ctx[*]}]
set_input_delay {*}$outside -max $prim_delay $prim_inputs
set_input_delay {*}$outside -min 0 $prim_inputs
set_output_delay {*}$outside -max $prim_delay [get_ports prim_ready]
set_output_delay {*}$outside -min 0 [get_ports prim_ready]

# rasterizer output
# the rasterizer's record buffer takes half the period behind its pins
set rec_delay [expr {0.50 * $clk_period}]
set_input_delay {*}$outside -max $rec_delay [get_ports {rec_credit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rec_credit[*]}]
set rec_outputs [get_ports {rec_valid[*] rec_data0[*] rec_data1[*]}]
set_output_delay {*}$outside -max $rec_delay $rec_outputs
set_output_delay {*}$outside -min 0 $rec_outputs

# clipper request and reissue
# the clipper sits beside the block and keeps 45% of the period on each side
set clip_delay [expr {0.45 * $clk_period}]
set clip_inputs [get_ports {clip_ready reissue_valid reissue_first reissue_last reissue_empty reissue_x[*] reissue_y[*] reissue_tag[*] reissue_multicast}]
set clip_outputs [get_ports {clip_valid clip_first clip_x[*] clip_y[*] clip_tag[*] clip_multicast clip_ctx[*] clip_overflow[*] reissue_ready}]
set_input_delay {*}$outside -max $clip_delay $clip_inputs
set_input_delay {*}$outside -min 0 $clip_inputs
set_output_delay {*}$outside -max $clip_delay $clip_outputs
set_output_delay {*}$outside -min 0 $clip_outputs

# ahb-lite slave, on hclk
# the bus fabric takes 40% of the hclk period on each side
set ahb_delay [expr {0.40 * $hclk_period}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb_outside -max $ahb_delay $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max $ahb_delay $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# ahb reset, released on an hclk edge
# it comes from the bus's reset register, like any other hclk input with half the period
set hresetn_delay [expr {0.50 * $hclk_period}]
set_input_delay {*}$ahb_outside -max $hresetn_delay [get_ports hresetn]
set_input_delay {*}$ahb_outside -min 0 [get_ports hresetn]

# test pins
# in this mode they only have to settle within half the period
set test_delay [expr {0.50 * $clk_period}]
# scan chain 64 holds the hclk flops, so its pins count from hclk
set ahb_chain 64
set test_inputs [get_ports {scan_en test_mode}]
set test_outputs {}
for {set chain 0} {$chain < $ahb_chain} {incr chain} {
  lappend test_inputs [get_ports "scan_in\[$chain\]"]
  lappend test_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max $test_delay $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_delay $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
set ahb_test_delay [expr {0.50 * $hclk_period}]
set_input_delay {*}$ahb_outside -max $ahb_test_delay [get_ports "scan_in\[$ahb_chain\]"]
set_input_delay {*}$ahb_outside -min 0 [get_ports "scan_in\[$ahb_chain\]"]
set_output_delay {*}$ahb_outside -max $ahb_test_delay [get_ports "scan_out\[$ahb_chain\]"]
set_output_delay {*}$ahb_outside -min 0 [get_ports "scan_out\[$ahb_chain\]"]

# main reset
# rst_n is asynchronous and synchronized inside in each domain, so its paths to
# the synchronizers are bound to one clk period and have no hold check. The
# input delay only gives those paths an arrival. It counts from the clock's
# edge and not from the tree's mean arrival, since the bound ignores clock
# latency: against the mean, the tree's latency would eat the bound.
set reset_delay [expr {0.50 * $clk_period}]
set_input_delay -clock clk -max $reset_delay [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set reset_bound $clk_period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_bound
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# clk and hclk are asynchronous. Each crossing passes a synchronizer or a
# handshake that holds its data, so the paths are bound to one clk period to
# keep the bits of a word together, and have no hold check.
set crossing_bound $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $crossing_bound
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $crossing_bound
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
