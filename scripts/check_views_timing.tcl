set side $::env(SIDE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set report_dir $::env(REPORT_DIR)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(LIB_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc need {path} {
  if {![file exists $path]} {
    puts "VIEWS FAIL missing $path"
    exit 1
  }
  return $path
}

# the netlist with its parasitics, or the liberty model alone in a wrapper of the same ports
if {$side in {netlist constraints}} {
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty [need $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${version}.lib]
    }
  }
  read_liberty [need $platform_dir/lib/NLDM/fakeram7_128x64.lib]
  read_liberty [need $::env(TILE_VIEWS)/vps_tile_$corner.lib]
  read_verilog [need $views/vps_top.v]
  link_design vps_top
} else {
  read_liberty -max [need $views/vps_top_$corner.lib]
  read_liberty -min [need $views/vps_top_${corner}_early.lib]
  set cell [get_lib_cells -quiet vps_top_$corner/vps_top]
  if {$cell eq ""} {
    puts "VIEWS FAIL vps_top_$corner.lib has no cell vps_top"
    exit 1
  }
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set name [get_name $port]
    set range ""
    regexp {^\w+(\[\d+:\d+\])$} [$port bus_name] -> range
    lappend names $name
    lappend declarations "  [get_property $port direction] $range $name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set wrapper $report_dir/model_$corner.v
  set stream [open $wrapper w]
  puts $stream "module vps_top_model ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  vps_top model ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design vps_top_model
}

# one mode's constraints as the integrator reads them: every endpoint constrained
if {$side eq "constraints"} {
  set mode $::env(MODE)
  read_sdc [need $views/vps_top_$mode.sdc]
  read_spef [need $views/vps_top_$corner.spef]
  with_output_to_variable setup {check_setup -verbose -unconstrained_endpoints}
  set setup [string trim $setup]
  if {$setup ne ""} {
    if {[regexp {There are (\d+) unconstrained endpoints\.\n(.*)} $setup -> count endpoints]} {
      puts "VIEWS FAIL $mode: $count unconstrained endpoints, the first: [lrange $endpoints 0 4]"
    } else {
      puts "VIEWS FAIL $mode: check_setup says $setup"
    }
    exit 1
  }
  puts "VIEWS $mode $corner: every endpoint constrained"
  exit 0
}

set stream [open $report_dir/${side}_$corner.ports w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $stream "[get_full_name $port] [get_property $port direction]"
}
close $stream

# Both sides are timed from zero port delays on the port's own clock, as
# write_timing_model times the block: no driver, derate or uncertainty, and the
# output load of the SDC. The AHB pins and scan chain 64 are on hclk, as in the
# block's SDC. The hold exception of rst_n is the block's own, so the liberty
# has no hold arc there. Its bound without clock latency is not copied, since
# the liberty times rst_n as a clocked input.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group hclk
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
foreach port [all_inputs -no_clocks] {
  set clock [expr {[regexp {^(ahb_|hresetn$|scan_in\[64\]$)} [get_full_name $port]] ? "hclk" : "clk"}]
  set_input_delay 0 -clock $clock $port
}
foreach port [all_outputs] {
  set clock [expr {[regexp {^(ahb_|scan_out\[64\]$)} [get_full_name $port]] ? "hclk" : "clk"}]
  set_output_delay 0 -clock $clock $port
}
set_load 10 [all_outputs]
set_false_path -hold -from [get_ports rst_n]

# parasitics; an input that nothing reads has no wire, so none either
set unread {}
if {$side eq "netlist"} {
  read_spef [need $views/vps_top_$corner.spef]
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found \d+ partially} $annotation -> count listed]} {
    puts "VIEWS FAIL unreadable annotation report"
    exit 1
  }
  set unannotated [regexp -all -inline {\S+} $listed]
  if {[llength $unannotated] != $count} {
    puts "VIEWS FAIL unreadable annotation report"
    exit 1
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $unannotated} continue
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
      puts "VIEWS FAIL $corner: $name drives a net without parasitics in vps_top_$corner.spef"
      exit 1
    }
    lappend unread $name
  }
  if {[llength $unread] != $count} {
    puts "VIEWS FAIL $corner: [expr {$count - [llength $unread]}] drivers inside the block without parasitics"
    exit 1
  }
  puts "VIEWS $corner: [llength $unread] unread inputs without parasitics: $unread"
}

# an unread input reads as zero slack, and has no arc in the liberty
set stream [open $report_dir/${side}_$corner.slack w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set line [get_full_name $port]
  if {$side eq "netlist" && $line in $unread} {
    puts $stream "$line none none"
    continue
  }
  foreach delay {max min} {
    set slack [get_property $port slack_$delay]
    append line " " [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.2f $slack] : "none"}]
  }
  puts $stream $line
}
close $stream
puts "VIEWS $side $corner timed [llength [concat [all_inputs -no_clocks] [all_outputs]]] ports"
