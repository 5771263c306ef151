source [file dirname [info script]]/backend.tcl

load_corners $out_dir/$::env(FINAL_FROM).odb
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set reports $out_dir/reports
file mkdir $reports

# fillers in every Vt, since the placer fills a gap with its neighbours' implant
set fillers {}
foreach vt {L R SL} {
  foreach cell $fill_cells {
    lappend fillers [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# extracted timing, functional mode
# extract_parasitics annotates nothing in this OpenROAD, so the timer reads
# the extraction back from the SPEF, which is also the hand-off view.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final.spef
}
report_stage $reports/final_summary.txt "routed, extracted"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -setup > $reports/final_skew.txt
