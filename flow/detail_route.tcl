source [file dirname [info script]]/backend.tcl

load_corners $out_dir/grt.odb
set_thread_count $::env(THREADS)
set reports $out_dir/reports
file mkdir $reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set route_options {}
if {[info exists route_end_iteration]} {
  lappend route_options -droute_end_iter $route_end_iteration
}
detailed_route -output_drc $reports/route_drc.rpt -output_maze $out_dir/maze.log -verbose 1 {*}$route_options
write_db $out_dir/route.odb
