source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/port_buffers.tcl

# ECO settings
# The repairs time changed nets on Steiner trees, and the hold pass routes the
# whole block again. On the tile, setup after routing read up to 6 ps below
# the repair's own figure, and hold up to 4 ps below it, so the repairs aim
# higher.
set eco_setup_margin 10
# The top's flat timing reads hold inside the tile 4 to 6 ps worse than the
# tile alone, so at least 10 ps must remain here after routing.
set eco_hold_margin 15
# Slew is repaired to 30% under the limit, since the routes of long nets with
# many loads read up to a quarter more slew than their Steiner trees, and the
# fast corner reads 6% more than the slow one.
set eco_slew_margin 30
set scan_enable_loads 32
set port_buffer BUFx4_ASAP7_75t_$primary_vt
set clock_ports [dict get {vps_tile {clk} vps_top {clk hclk}} $level]

# One corner a session, as sign-off times them: setup and slew at the slow
# corner, hold at the fast one, then a check of the result at each. The setup
# pass leaves its changed nets unrouted, and the hold pass routes the block.
set pass $::env(ECO_PASS)
switch $pass {
  setup {
    set corner slow
    set input $out_dir/route.odb
    set output $out_dir/eco_setup.odb
  }
  hold {
    set corner fast
    set input $out_dir/eco_setup.odb
    set output $out_dir/eco.odb
  }
  check {
    set corner $::env(CORNER)
    set input $out_dir/eco.odb
  }
}

load_stage $input $corner
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $out_dir/reports
file mkdir $reports
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells
unset_dont_use $repair_scan_flops

# placement and connections before the edits
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set connected {}
foreach net [$block getNets] {
  dict set connected [$net getName] [net_pins $net]
}

proc unchanged {inst} {
  set name [$inst getName]
  if {![dict exists $::placed $name]} {
    return 0
  }
  return [expr {[dict get $::placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}]
}

# wires of every net whose pins changed or moved
proc destroy_changed_wires {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![unchanged $inst]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $::connected $name] || [dict get $::connected $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [dict size $nets] changed nets, $destroyed of them still had wires"
}

# The detailed router draws every net that has guides over any wire that it
# already has (a million violations in its first iteration on the tile), and
# the incremental global router left changed nets with guides that miss their
# pins (332 opens). So every signal net loses its wire, and the block is routed
# again from a fresh global route. That also clears the pins that old wires
# block, where an ECO route stopped with DRT-1231.
proc route_block {congestion_report drc_report} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets destroyed"
  grt::clear_route_guides
  pin_access
  global_route -congestion_iterations $::congestion_iterations -congestion_report_file $congestion_report -verbose {*}$::route_overflow
  set options {}
  if {[info exists ::route_end_iteration]} {
    lappend options -droute_end_iter $::route_end_iteration
  }
  detailed_route -output_drc $drc_report -output_maze $::out_dir/eco_maze.log -verbose 1 {*}$options
}

# A scan enable net with more loads than the limit is split into groups along
# its longer side, each behind a buffer at its centre. Repair left such nets
# at about 80 loads, and their routes then read a quarter more slew than their
# Steiner trees.
proc split_scan_enables {cell limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    set enables 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
        if {[[$iterm getMTerm] getName] eq "SE"} {
          incr enables
        }
      }
    }
    set count [llength $loads]
    if {$count <= $limit || 2 * $enables < $count} {
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name [$net getName]_enable_$group
      set buffer [odb::dbInst_create $block $master buffer_$name]
      set branch [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach member $members {
        lassign $member iterm load_x load_y
        $iterm disconnect
        $iterm connect $branch
        incr x $load_x
        incr y $load_y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
    }
    incr split
  }
  puts "eco: $split scan enable nets split"
}

# The edits come before the parasitics, since a net that changes behind the
# estimator's back stops the next repair (EST-0104). Changed nets lose their
# wires, so that the extraction leaves them to the Steiner estimate.
if {$pass eq "setup"} {
  split_scan_enables BUFx8_ASAP7_75t_$primary_vt $scan_enable_loads

  # Sign-off wants a buffer between every port and the logic behind it. An
  # output that a buffer or inverter drives has one, whatever else its net
  # feeds, so those are passed over.
  set driven {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend driven [$bterm getName]
      }
    }
  }
  # The buffers and nets are named after their ports, brackets and all, and a
  # SPEF does not bring such names back, which left their pins unannotated.
  # The brackets are escaped, as in the other names of the netlist.
  foreach name [buffer_bare_ports $port_buffer [concat $clock_ports $driven]] {
    set escaped [string map {[ \\[ ] \\]} $name]
    if {$escaped ne $name} {
      [$block findInst port_buffer_$name] rename port_buffer_$escaped
      [$block findNet port_net_$name] rename port_net_$escaped
    }
  }
}
destroy_changed_wires

# routed parasitics
# The placement estimate sets up the estimator, which then times every net
# that a repair changes on a Steiner tree. extract_parasitics annotates
# nothing in this OpenROAD, so the timer reads the extraction back from a SPEF
# over the estimate. The SPEF is read again after the constraints, whose port
# budgets count from the clock arrival with these parasitics.
estimate_parasitics -placement
set spef $out_dir/eco_$pass.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
read_constraints $::env(SDC_FILE)
read_spef $spef
file delete $spef

proc report_eco {file title} {
  set out [open $file w]
  puts $out $title
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    puts $out [format "worst %-5s %8s ps  total %9.1f ps  %5d endpoints failing" $check $slack $total [sta::endpoint_violation_count $delay]]
  }
  puts $out [format "max slew violations %d, max capacitance %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts $out [format "%d instances, %.1f um2" $cells [expr {$area / $dbu / $dbu}]]
  close $out
}

if {$pass eq "check"} {
  report_eco $reports/eco_$corner.txt "eco result, $corner corner, functional mode"
  set delay [dict get {slow max fast min} $corner]
  report_checks -path_delay $delay -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/eco_${corner}_paths.txt
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_${corner}_electrical.txt
  exit
}

report_eco $reports/eco_${pass}_before.txt "before the $pass repair, $corner corner"

# On a routed database repair_timing would time changed nets on the global
# routes read back from the guides, which can miss a pin (RSZ-0074). It is told
# that the design is not routed, so that it keeps the Steiner trees.
rename design_is_routed design_is_routed_by_wires
proc design_is_routed {args} {
  return 0
}

if {$pass eq "setup"} {
  # Repair holds scan_en and test_mode constant, so it never saw the slew of
  # the scan enable tree. They are free for the slew repair.
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $eco_slew_margin
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization 80
} else {
  # hold with both scan pins free, so that the shift paths are repaired too
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $eco_slew_margin
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 80
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
rename design_is_routed {}
rename design_is_routed_by_wires design_is_routed
report_eco $reports/eco_${pass}_repaired.txt "after the $pass repair, $corner corner, changed nets on Steiner trees"

# Only new and resized cells move. The rest are locked for the legalizer and
# released after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

if {$pass eq "setup"} {
  destroy_changed_wires
} else {
  route_block $reports/eco_congestion.rpt $reports/eco_drc.rpt
}
global_connect
write_db $output
