# main clock
set clk_period 909
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: scan shift off and every clock gate under its own enable
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# Views for the top are written without the driver, because the top's own
# cells drive these pins and write_timing_model would count the buffer twice.
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast and state load buses, reset and scan inputs
# the top's launching register and its wire to the tile take half the period
set bus_input_delay [expr {0.50 * $clk_period}]
set bus_inputs [get_ports {in_* cfg_* flush rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $bus_input_delay $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs

# record grant
# out_pop leaves the top's grant register close to the pins and drives the queue's read logic directly
set pop_input_delay [expr {0.18 * $clk_period}]
set_input_delay {*}$outside -max $pop_input_delay [get_ports out_pop]
set_input_delay {*}$outside -min 0 [get_ports out_pop]

# tokens and records
# out_data passes the row's and-or merge and about 400 um of wire to spine stage 1
set record_output_delay [expr {0.65 * $clk_period}]
set record_outputs [get_ports {out_token* out_hold out_data[*]}]
set_output_delay {*}$outside -max $record_output_delay $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# scan outputs
# in this mode they only need to reach the top's own scan logic within half the period
set scan_output_delay [expr {0.50 * $clk_period}]
set_output_delay {*}$outside -max $scan_output_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
