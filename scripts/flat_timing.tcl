# one mode and one corner of both levels linked flat, each copy of the tile with its own parasitics
set mode $::env(MODE)
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $::env(LIB_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc need {path} {
  if {![file exists $path]} {
    puts "FLAT FAIL missing $path"
    exit 1
  }
  return $path
}

foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [need $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${version}.lib]
  }
}
read_liberty [need $platform_dir/lib/NLDM/fakeram7_128x64.lib]

read_verilog [need $::env(TILE_NETLIST)]
read_verilog [need $::env(TOP_NETLIST)]
link_design vps_top

read_spef [need $::env(TOP_SPEF)]
set tiles [get_cells -filter "ref_name == vps_tile" *]
if {[llength $tiles] != 16} {
  puts "FLAT FAIL [llength $tiles] tile instances, not 16"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [need $::env(TILE_SPEF)]
}

set ::clock_tree_built 1
read_sdc [need $::env(SDC_DIR)/vps_top_$mode.sdc]

# Every flop must see its active clock edge. A clock gate whose test enable
# is held at a constant 1 passes only the falling edge in OpenSTA, which
# leaves its flops and their scan links untimed without any warning.
set flops [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach pin $flops {
  set edge [expr {[regexp {^S?DFFL} [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
  if {[get_property $pin arrival_max_$edge] eq "-INF"} {
    lappend unclocked [get_full_name $pin]
  }
}

# every net must carry parasitics, since a missing one times as an ideal wire
# A driver whose net has no load times nothing, so it is named and passed
# over: these are the AHB inputs that the slave does not read.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed_at [string first " unannotated drivers.\n" $annotation]
set partial_at [string first " partially unannotated drivers.\n" $annotation]
if {$listed_at < 0 || $partial_at < $listed_at
    || ![regexp {Found (\d+) unannotated drivers\.} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
  puts "FLAT FAIL unreadable annotation report"
  puts [string range $annotation 0 2000]
  exit 1
}
set partial_line [string last "Found" $annotation $partial_at]
set drivers [string range $annotation [string first "\n" $annotation $listed_at] [expr {$partial_line - 1}]]
set partial_drivers [string range $annotation [string first "\n" $annotation $partial_at] end]

# A partially annotated driver is followed by its unannotated loads, indented
# deeper, so only the lines at the first line's indent name drivers.
proc driver_names {section} {
  set names {}
  set indent -1
  foreach line [split $section "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    set depth [expr {[string length $line] - [string length [string trimleft $line]]}]
    if {$indent < 0} {
      set indent $depth
    }
    if {$depth == $indent} {
      lappend names [string trim $line]
    }
  }
  return $names
}
proc loads {name} {
  if {[string first / $name] >= 0} {
    return 1
  }
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    return 1
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}
set unannotated 0
set unannotated_pins {}
set unloaded {}
foreach name [concat [driver_names $drivers] [driver_names $partial_drivers]] {
  if {[loads $name]} {
    incr unannotated
    lappend unannotated_pins $name
  } else {
    lappend unloaded $name
  }
}
if {[llength $unannotated_pins] + [llength $unloaded] != $listed + $partial} {
  puts "FLAT FAIL the annotation report lists [expr {$listed + $partial}] drivers, of which [expr {[llength $unannotated_pins] + [llength $unloaded]}] were read"
  exit 1
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORT_DIR)/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORT_DIR)/${mode}_${corner}_hold.txt

set result {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "FLAT FAIL no $check path"
    exit 1
  }
  set path [lindex $paths 0]
  lappend result $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
puts [format "FLAT %s %s setup %.1f hold %.1f unannotated %d unclocked %d of %d" $mode $corner [lindex $result 1] [lindex $result 5] $unannotated [llength $unclocked] [llength $flops]]
puts "FLAT worst setup [lindex $result 2] -> [lindex $result 3]"
puts "FLAT worst hold [lindex $result 6] -> [lindex $result 7]"
foreach pin [lrange $unannotated_pins 0 19] {
  puts "FLAT unannotated $pin"
}
puts "FLAT without load [llength $unloaded]: [join $unloaded {, }]"
foreach pin [lrange $unclocked 0 19] {
  puts "FLAT unclocked $pin"
}
