source [file dirname [info script]]/backend.tcl

load_corners $out_dir/cts.odb
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set reports $out_dir/reports
file mkdir $reports
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A level whose repairs time wires from placement is routed once, after them,
# since detailed placement in the router's incremental mode crashed after
# such repairs (signal 11 in addDirtyNet).
if {$repair_parasitics eq "global_routing"} {
  pin_access
  global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt -verbose {*}$route_overflow
}

# Setup is repaired in the functional mode, since scan_en and its tree to
# every flop have the shift clock's 10 ns. Hold is repaired with both pins
# free, so that the shift paths get their buffers too, or, where the level
# names its shift constraints, in each mode under its own constraints: with
# scan_en free in the functional constraints, its tree has half of 909 ps for
# setup and takes no hold buffer. A level that repairs hold on its global
# routes can leave hold to that repair alone.
set_dont_use $dont_use_cells
unset_dont_use $repair_scan_flops
estimate_parasitics -$repair_parasitics
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 80
if {[info exists placement_hold_repair] && !$placement_hold_repair} {
  puts "hold is repaired on the global routes alone"
} elseif {[info exists shift_sdc]} {
  repair_timing -hold -hold_margin $hold_margin -max_utilization 80
  read_constraints $shift_sdc
  repair_timing -hold -hold_margin $hold_margin -max_utilization 80
  read_constraints $::env(SDC_FILE)
} else {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_timing -hold -hold_margin $hold_margin -max_utilization 80
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$repair_parasitics eq "global_routing"} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
} else {
  detailed_placement
  pin_access
  global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt -verbose {*}$route_overflow
}

# Where the repairs above timed placement wires, slew and setup are repaired
# once more on the global routes, which detour some long nets well beyond
# their Steiner trees. Buffers stay in, since removing them took out hold
# buffers that the last repair had placed.
if {$repair_parasitics eq "placement" && $routed_repair} {
  estimate_parasitics -global_routing
  report_stage $reports/grt_before_repair.txt "global route, routed estimates, before the repair on them"
  repair_design -slew_margin $slew_margin
  repair_timing -setup -skip_buffer_removal -repair_tns 100 -max_utilization 80
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

  # Hold too, in each mode, where the level does not leave it to its ECO.
  # Timed on the routes themselves, each hold buffer would route its nets
  # again, which is too slow here, so the routes are read back from a SPEF
  # over the placement estimate and the nets that the repair changes keep
  # Steiner trees. On the routes of run r28 that took hold at the fast corner
  # from -25.4 to +10.0 ps in under a minute.
  # The estimator writes one SPEF for each corner.
  if {$routed_hold_repair} {
    set spef $out_dir/grt_routes.spef
    estimate_parasitics -global_routing -spef_file $spef
    estimate_parasitics -placement
    proc read_routes {} {
      foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $::spef]_$corner.spef
      }
    }
    read_routes
    # The router follows the repair's changes from here on. Started only
    # after it, the legalizer's moves of the new cells crashed the router
    # (signal 11 in addDirtyNet, run r30).
    global_route -start_incremental
    rename design_is_routed design_is_routed_by_wires
    proc design_is_routed {args} {
      return 0
    }
    repair_timing -hold -hold_margin $hold_margin -max_utilization 80
    read_constraints $shift_sdc
    read_routes
    repair_timing -hold -hold_margin $hold_margin -max_utilization 80
    read_constraints $::env(SDC_FILE)
    rename design_is_routed {}
    rename design_is_routed_by_wires design_is_routed
    foreach corner {slow fast} {
      file delete [file rootname $spef]_$corner.spef
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt
  }
}
check_placement -verbose
global_connect
write_db $out_dir/grt.odb

estimate_parasitics -global_routing
report_stage $reports/grt_summary.txt "global route, routed estimates"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
