source [file dirname [info script]]/common.tcl

# one corner a session, since a session with several gives every view the slow clock-to-output
set corner $::env(CORNER)
load_stage $out_dir/place.odb $corner
set_thread_count $::env(THREADS)
set ::views_without_driver 1
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set views $out_dir/views
file mkdir $views
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $views/${top_module}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
}
