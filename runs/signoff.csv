name,figure,value
vps_tile,bench_cycles,4238
vps_tile,bench_records_per_clock,2
vps_tile,cell_area_um2,7101.61
vps_tile,core_area_um2,10571.1
vps_tile,die_area_um2,11246.8
vps_tile,excepted_endpoints,0
vps_tile,exceptions,3
vps_tile,hold_slack_ns,0.013118
vps_tile,period_ns,0.909
vps_tile,power_mw,14.6494
vps_tile,setup_slack_ns,0.010502
vps_tile,synth_cells,43398
vps_tile,timed_endpoints,27522
vps_tile,wire_length_um,237384
vps_top,bench_cycles,4238
vps_top,bench_records_per_clock,2
vps_top,cell_area_um2,9442.59
vps_top,core_area_um2,265471
vps_top,die_area_um2,268157
vps_top,excepted_endpoints,322
vps_top,exceptions,15
vps_top,hold_slack_ns,-0.069285
vps_top,max_delays_ns,10.909
vps_top,period_ns,0.909
vps_top,power_mw,288.777
vps_top,setup_slack_ns,-0.06865
vps_top,synth_cells,34964
vps_top,timed_endpoints,46793
vps_top,wire_length_um,2.01611e+06
