source [file dirname [info script]]/common.tcl

# one corner a session, since a session with several gives every view the slow clock-to-output
set corner $::env(CORNER)
load_stage $out_dir/final.odb $corner
set_thread_count $::env(THREADS)
set ::views_without_driver 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $out_dir/abstract_$corner.spef
write_spef $spef
read_spef $spef
file delete $spef

set views $out_dir/views
file mkdir $views
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $views/${top_module}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
}
