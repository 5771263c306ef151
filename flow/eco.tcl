source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/port_buffers.tcl
source [file dirname [info script]]/settings_eco_$level.tcl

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
# Port registers are moved toward the clock's mean arrival when they sit more
# than 30 ps early, two thirds of the 45.5 ps that sign-off allows, so that
# the routes of the moved branches have room. The worst was 91.3 ps early in
# r28, and a delay buffer adds about 25 ps at the slow corner.
set eco_port_skew_target 30.0
set eco_clock_rounds 5
set eco_clock_step 25.0
set port_buffer BUFx4_ASAP7_75t_$primary_vt
set clock_ports [dict get {vps_tile {clk} vps_top {clk hclk}} $level]

# One corner a session, as sign-off times them: setup and slew at the slow
# corner, hold at the fast one, then a check of the result at each. Each
# repair pass runs in two sessions: the first extracts the routes of its input,
# and the second repairs on that extraction, times the nets that it changes on
# Steiner trees and leaves them unrouted. A last pass routes the changed nets
# alone and keeps every other wire. The extractor rewrites
# the wires of the session that runs it, and the detailed router then saw
# 486,680 violations a third of the way through its first pass on the
# unchanged tile, so no session that routes or writes the layout extracts.
set pass $::env(ECO_PASS)
set step [expr {$pass in {check route} ? $pass : $::env(ECO_STEP)}]
set input $::env(ECO_INPUT)
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : {}}]
set corner [dict get {clock slow setup slow hold fast route slow check {}} $pass]
if {$pass eq "check"} {
  set corner $::env(CORNER)
}
set stage_name [file rootname [file tail [expr {$output ne {} ? $output : $input}]]]

# The hold repair can also load the slow corner, so that it sees setup there
# and puts no hold buffer on a path that would then miss setup. With the fast
# corner alone, r37's hold pass put 13 buffers on the input path of prim_y[11]
# and took its setup at the slow corner from -53.0 ps to -210.7 ps.
set corners [list $corner]
if {$pass eq "hold" && $step eq "repair" && [info exists eco_hold_corners]} {
  set corners $eco_hold_corners
}
if {[llength $corners] == 1} {
  load_stage $input $corner
} else {
  read_db $input
  define_corners {*}$corners
  source $platform_dir/liberty_suppressions.tcl
  foreach view_corner $corners {
    foreach lib [concat [cell_libs $view_corner $repair_vts] [macro_libs]] {
      read_liberty -corner $view_corner $lib
    }
    if {[info exists ::env(TILE_VIEW_DIR)] && "vps_tile" in $blackbox_modules} {
      read_liberty -corner $view_corner $::env(TILE_VIEW_DIR)/vps_tile_$view_corner.lib
    }
  }
}
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
set db [ord::get_db]
set block [ord::get_db_block]
set reports $out_dir/reports
file mkdir $reports
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer [expr {[info exists eco_clock_wire_layer] ? $eco_clock_wire_layer : $clock_wire_layer}]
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

# every net whose pins changed or moved, by name
proc changed_nets {} {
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
  return $nets
}

# wires of every net whose pins changed or moved
proc destroy_changed_wires {} {
  set nets [changed_nets]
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

# The changed nets are routed on their own, and the router keeps every other
# wire. The global router gives every net new guides, since in its incremental
# mode it lost the pins of nets that a pass had changed (GRT-0703 in the next
# pass's repair on the top). The detailed router routes every net that has
# guides, and over the wires of the nets that kept them it drew a new route of
# every net (480,678 violations a third of the way through its first pass on
# the tile). So only the nets without wires keep their guides. A new or moved
# cell can also take the access point of a neighbour's pin, whose old wire
# then stopped the router in its third pass (DRT-1231 on the tile). So the
# nets of every cell that abuts a changed one in its row are routed again too,
# and a net named in that error loses its wire and gets its guides back for
# one more route.
#
# Where eco_route_all is set, every wire is destroyed instead and every net
# is routed again from its new guides. On the tile the kept wires, which the
# router cannot move, held 826 violations from its third pass to its eighth
# (run r33).
set eco_neighbour_reach 0.5
if {$step eq "route" && [info exists eco_route_all] && $eco_route_all} {
  pin_access
  global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/eco_congestion.rpt -verbose {*}$route_overflow
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: every net is routed again from its guides ($destroyed wires destroyed)"
  set options {}
  if {[info exists route_end_iteration]} {
    lappend options -droute_end_iter $route_end_iteration
  }
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 {*}$options
  global_connect
  write_db $output
  exit
}
if {$step eq "route"} {
  pin_access
  global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/eco_congestion.rpt -verbose {*}$route_overflow
  # A new, moved or resized cell has lost the wires of all its nets, while a
  # cell that only shares a changed net keeps the others. Taken as changed,
  # every cell on a changed net put 28,547 of its neighbours' nets under a new
  # route on the top (r30), half the block.
  set changed {}
  foreach inst [$block getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} ? [continue] : $net}
    }]
    if {[llength $nets] && [llength [lmap net $nets {expr {[$net getWire] eq "NULL" ? [continue] : $net}}]] == 0} {
      dict set changed [$inst getName] $inst
    }
  }
  set reach [expr {round($eco_neighbour_reach * [$block getDbUnitsPerMicron])}]
  set rows {}
  dict for {name inst} $changed {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [dict exists $changed [$inst getName]] || ![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach span [dict get $rows [$box yMin]] {
      if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr neighbours
          }
        }
        break
      }
    }
  }
  set saved {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [llength [$net getGuides]]} {
      dict set saved [$net getName] [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]}]
      $net clearGuides
    }
  }
  puts "eco: [dict size $changed] changed cells, $neighbours nets of their neighbours to route again, [dict size $saved] routed nets keep their wires without guides"
  # A rerun after DRT-1231 may name that error's nets, which then lose their
  # wires and get their guides back before the first route.
  if {[info exists ::env(ECO_ROUTE_AGAIN)]} {
    foreach name $::env(ECO_ROUTE_AGAIN) {
      set net [$block findNet $name]
      if {$net eq "NULL" || ![dict exists $saved $name]} {
        error "eco: ECO_ROUTE_AGAIN names $name, which is no routed net"
      }
      odb::dbWire_destroy [$net getWire]
      foreach guide [dict get $saved $name] {
        odb::dbGuide_create $net {*}$guide
      }
      puts "eco: $name is routed again, as ECO_ROUTE_AGAIN asks"
    }
  }
  set options {}
  if {[info exists route_end_iteration]} {
    lappend options -droute_end_iter $route_end_iteration
  }
  # The error's own text is only its code, so the pin is read from the log.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 {*}$options} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error $message
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || ![dict exists $saved [$net getName]]} {
      error $message
    }
    puts "eco: [$net getName] is routed again, since pin $pin lost its access point"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [dict get $saved [$net getName]] {
      odb::dbGuide_create $net {*}$guide
    }
  }
  global_connect
  write_db $output
  exit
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

# An output whose last buffer sits far from its pin gets a buffer at the pin.
# Repair before the ECO had taken the port buffers of 460 of the top's 971
# outputs and driven the pins from up to 120 um away, and the timing model,
# which lumps the wire behind a port's driver, gave those outputs up to
# 24.6 ps less delay than the block's own timing (run r37). The buffers come
# with the hold pass, after the setup repair, which would otherwise take them
# out again.
proc buffer_far_outputs {master_name reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set far 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
      continue
    }
    set name [string map {[ \\[ ] \\]} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master eco_port_buffer_$name]
    set inner [odb::dbNet_create $block eco_port_net_$name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
      [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setPlacementStatus PLACED
    incr far
  }
  puts "eco: $far outputs driven from beyond $reach_um um get a buffer at the pin"
}

# nets from the inputs that match the patterns to their first registers
proc input_cone_nets {patterns} {
  set block [ord::get_db_block]
  set seen {}
  set front {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend front [$bterm getNet]
        break
      }
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set seen [$net getName] $net
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict values $seen]
}

# whether every path into a net starts at an input that matches the patterns
proc fed_by_inputs_only {net patterns} {
  set seen {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [llength [lmap pattern $patterns {expr {[string match $pattern [$bterm getName]] ? 1 : [continue]}}]] == 0} {
          return 0
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set master [[$driver getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        return 0
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return 1
}

# hold buffers between the inputs that match the patterns and their first
# registers, each replaced by a wire from its input net. Those of an earlier
# round come out too, so that the padding below starts from the clock that
# the routes give. A
# buffer that a path from a register also passes stays while the setup
# through it keeps the margin. Kept whole, such buffers on the skid buffer's
# write enable, behind a gate of prim_valid and a register, took its setup to
# -83.9 ps on placement wires (r40's first hold pass). Taken out whole, the
# output registers lost the hold buffers that the paths from the spine
# registers need, since their data nets lie in rec_credit's cone (r39).
proc remove_input_hold_buffers {patterns setup_margin} {
  set buffers {}
  foreach net [input_cone_nets $patterns] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(hold|eco_hold_pad)} [$inst getName]]
          && ([fed_by_inputs_only [$iterm getNet] $patterns]
              || [get_property [get_pins [$inst getName]/Y] slack_max] < $setup_margin)} {
        dict set buffers [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $buffers {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return [dict size $buffers]
}

# Input paths that still miss hold get buffers at their own load pin, the
# input of the last cell before the register, one at a time while the setup
# through that pin keeps its margin at the slow corner. That pin leads to its
# register alone, so the buffers leave the register's other paths, such as
# the skid buffer's write enable, as they were. Where the last cell is the
# port's own buffer, the register's data pin takes them. A buffer goes in
# only where the setup through the pin would keep its margin after it, at the
# first buffer's assumed cost and then at what the last one cost.
proc pad_input_hold {patterns cell hold_margin setup_margin first_cost limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    if {[input_hold_load $path $patterns] ne {}} {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
  }
  set padded 0
  set added 0
  set stopped 0
  foreach name $endpoints {
    set count 0
    set cost $first_cost
    while {1} {
      set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min -group_path_count 1] 0]
      if {$path eq {} || [get_property $path slack] >= $hold_margin} {
        break
      }
      set load [input_hold_load $path $patterns]
      if {$load eq {}} {
        incr stopped
        break
      }
      set setup [get_property $load slack_max]
      if {$count == $limit || $setup - $cost < $setup_margin} {
        incr stopped
        break
      }
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      set label hold_pad_${::stage_name}_${padded}_$count
      insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $load]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $label -net_name ${label}_net
      incr count
      set cost [expr {max($setup - [get_property $load slack_max], 1.0)}]
    }
    if {$count} {
      incr padded
      incr added $count
    }
  }
  puts "eco: [llength $endpoints] input paths under the hold margin, $padded padded with $added buffers, $stopped stopped by setup, the limit or a register's path"
}

# the pin of a hold path from a matching input that takes its buffers, or
# none for a path from elsewhere
proc input_hold_load {path patterns} {
  set start [get_full_name [get_property $path startpoint]]
  if {![llength [lmap pattern $patterns {expr {[string match $pattern $start] ? 1 : [continue]}}]]} {
    return {}
  }
  set pins [lmap point [get_property $path points] {get_property $point pin}]
  set load [lindex $pins end]
  if {[llength $pins] >= 4} {
    set input [lindex $pins end-2]
    if {[get_property $input direction] eq "input" && ![string match port_buffer* [get_full_name [$input instance]]]} {
      set load $input
    }
  }
  return $load
}

# routed parasitics
# The placement estimate sets up the estimator, which then times every net
# that a repair changes on a Steiner tree. extract_parasitics annotates
# nothing in this OpenROAD, so the timer reads the extraction back from a SPEF
# over the estimate. The SPEF is read again after the constraints, whose port
# budgets count from the clock arrival with these parasitics.
set spef $out_dir/$stage_name.spef
proc extract_routes {} {
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::spef
}

# A level whose ECO starts from its global routes has no wires to extract
# until the ECO's own route. Its passes time the global routes instead, made
# afresh in the session that extracts, since the nets that the last pass
# changed have lost their guides' meaning. On r38's top the global routes
# read -132.3 ps of setup at SS and the detailed routes -122.9 ps.
proc has_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
proc estimate_global_routes {} {
  global congestion_iterations route_overflow reports
  pin_access
  global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/eco_extract_congestion.rpt -verbose {*}$route_overflow
  estimate_parasitics -global_routing -spef_file $::spef
}
# Nets that the session has changed are left out of the extraction, so
# that the estimator times them on Steiner trees. Read back from it, a net
# that had gained a load kept its old wire and the new load saw none: the
# skid buffer's leaves that r41's clock pass moved read up to 62 ps before
# the mean there, and routed they stood within 21 ps of it.
set spef_filter {
  BEGIN { while ((getline name < list) > 0) { changed[name] = 1 } }
  /^\*NAME_MAP/ { in_map = 1; print; next }
  in_map && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); if (name in changed) { left[$1] = 1 }; print; next }
  in_map { in_map = 0 }
  /^\*D_NET / { skip = ($2 in left) }
  !skip { print }
  /^\*END/ { skip = 0 }
}
proc read_spef_corners {} {
  set names [lmap name [dict keys [changed_nets]] {string map {\\ {}} $name}]
  set file $::spef
  if {[llength $names]} {
    set list [open $::spef.changed w]
    puts $list [join $names \n]
    close $list
    set file $::spef.kept
    exec awk -v list=$::spef.changed $::spef_filter $::spef > $file
  }
  if {[llength $::corners] == 1} {
    read_spef $file
    return
  }
  foreach corner $::corners {
    read_spef -corner $corner $file
  }
}
proc read_routes {sdc} {
  estimate_parasitics -placement
  read_spef_corners
  read_constraints $sdc
  read_spef_corners
}

# worst slack, total and failing endpoints of a check, and the slew misses
proc slack_of {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
  return [list $worst [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]] [sta::endpoint_violation_count $delay] [sta::max_slew_violation_count]]
}

proc report_eco {file title} {
  set out [open $file w]
  puts $out $title
  foreach {check delay} {setup max hold min} {
    lassign [slack_of $delay] worst total failing
    set slack [expr {$worst < 1e6 ? [format %.1f $worst] : "none"}]
    puts $out [format "worst %-5s %8s ps  total %9.1f ps  %5d endpoints failing" $check $slack $total $failing]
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

if {$step eq "check"} {
  extract_routes
  read_routes $::env(SDC_FILE)
  file delete $spef $spef.kept $spef.changed
  report_eco $reports/eco_$corner.txt "eco result, $corner corner, functional mode"
  set delay [dict get {slow max fast min} $corner]
  report_checks -path_delay $delay -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/eco_${corner}_paths.txt
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_${corner}_electrical.txt
  exit
}

# port registers: the first register behind an input and the last before an
# output
proc port_registers {} {
  set registers {}
  set inputs [lmap port [all_inputs] {expr {[get_name $port] in $::clock_ports ? [continue] : $port}}]
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [sta::sta_to_db_inst [[get_property $end startpoint] instance]] output
  }
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [sta::sta_to_db_inst [[get_property $end endpoint] instance]] input
  }
  return $registers
}

# each port register's clock pin with its offset from the mean arrival of the
# main clock's registers, in ps
proc port_offsets {registers} {
  lassign [::clock_arrival::measure [lindex $::clock_ports 0]] clock pins means
  set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
  set offsets {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $registers [$iterm getInst]]} {
      lappend offsets [list $iterm [expr {[sta::time_sta_ui [lindex [dict values $corners] 0]] - $mean}]]
    }
  }
  return $offsets
}

# port registers beyond the bound, and the worst offset
proc port_skew {offsets} {
  set ::eco_port_skew_bound [expr {max(0.05 * [get_property [get_clocks [lindex $::clock_ports 0]] period], 30.0)}]
  set early [llength [lmap item $offsets {expr {[lindex $item 1] < -$::eco_port_skew_bound ? $item : [continue]}}]]
  set late [llength [lmap item $offsets {expr {[lindex $item 1] > $::eco_port_skew_bound ? $item : [continue]}}]]
  set worst [lindex [lsort -real -decreasing [lmap item $offsets {expr {abs([lindex $item 1])}}]] 0]
  return [list [expr {$early + $late}] $worst $early $late]
}

# The edits come before the parasitics, since a net that changes behind the
# estimator's back stops the next repair (EST-0104). Changed nets lose their
# wires, so that the extraction leaves them to the Steiner estimate. Both
# sessions that read the input make the same edits.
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
if {$pass eq "hold" && [info exists eco_port_buffer_reach]} {
  buffer_far_outputs $port_buffer $eco_port_buffer_reach
}
destroy_changed_wires
if {$step eq "extract"} {
  if {[has_wires]} {
    extract_routes
  } else {
    estimate_global_routes
  }
  exit
}

read_routes $::env(SDC_FILE)
set edited [llength [lmap inst [$block getInsts] {expr {[unchanged $inst] ? [continue] : $inst}}]]
if {$pass eq "clock"} {
  set registers [port_registers]
  lassign [port_skew [port_offsets $registers]] beyond worst early late
  puts [format "eco: %d port registers beyond %.1f ps (%d early, %d late), worst %.1f ps, extracted routes" $beyond $eco_port_skew_bound $early $late $worst]
  set done [expr {$beyond == 0 && ![info exists eco_advance_reach]}]
} else {
  report_eco $reports/${stage_name}_before.txt "before the $pass repair, $corner corner"
  lassign [slack_of [dict get {setup max hold min} $pass]] worst total failing slews
  set margin [expr {$pass eq "setup" ? $eco_setup_margin : $eco_hold_margin}]
  set done [expr {$worst >= $margin && ($pass eq "hold" || $slews == 0)}]
}
if {$done && !$edited} {
  puts "eco: nothing to repair in the $pass pass"
  file copy -force $input $output
  file delete $spef $spef.kept $spef.changed
  exit
}

# Port registers that sit early after routing get a later clock. The early
# port registers on one driver move behind delay buffers at that driver, the
# last of the driver's own size, one buffer a round, and each round is timed on
# the extraction of what is still routed and on Steiner trees for the new
# nets. A group whose latest register would then pass the target stays where
# it is. In trials on r28's routes, buffers in front of the driver changed the
# long net that feeds it and its neighbours, which then timed on a Steiner tree
# and turned 157 early port registers into 128 late ones, and buffers behind
# it that took all of its loads delayed whole subtrees and made 46 late. A late
# register keeps its clock: a stronger driver loaded the one before it, whose
# other branches came later, and did not fit beside its neighbours. Moved one
# stage up onto the net that fed its leaf buffer (run r39), the late output
# registers of the output stage's second gated clock read 240 ps of clock slew
# at TT and came out up to 89 ps late at SS once routed.
proc clock_groups {registers} {
  set branches {}
  set pins {}
  foreach item [port_offsets $registers] {
    lassign $item iterm offset
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend branches $driver $offset
      dict lappend pins $driver $iterm
    }
  }
  return [list $branches $pins]
}
# Leaf buffers of late port registers take their input from an earlier net of
# the same tree nearby, and the buffers that fed that leaf alone go. The
# registers behind an input aim below the mean: each picosecond that their
# clock comes earlier is a picosecond of hold at FF on a path whose setup
# holds the 65% budget with room, while a hold buffer bought it at about two
# picoseconds of setup at SS. In r40 the skid buffer's leaves stood up to
# 46.4 ps late at SS and 43.3 ps at FF, and its data missed hold at FF by
# 49.3 ps after the padding had used up their setup.
proc clock_leaf {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  foreach load [[$driver getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load isInputSignal] && ![$master isSequential]} {
      return {}
    }
  }
  return [$driver getInst]
}
proc tree_nets {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}
# A net that clocks registers itself takes no moved leaf: four leaves on a
# net of the output stage's second gated clock gave its registers 64.8 ps of
# clock slew at TT in r41.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}
proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
# setup slack into a leaf's registers, with the delay of the hold buffers on
# each path added back, since the hold pass takes out and pads again those
# behind the inputs
proc setup_room {leaf} {
  set room 1e6
  foreach load [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    foreach path [find_timing_paths -to [get_cells [[$load getInst] getName]] -path_delay max -group_path_count 4 -endpoint_path_count 1] {
      set held 0.0
      set before {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$before ne {} && [get_property $pin direction] eq "output" && [regexp {^(hold|eco_hold_pad)} [get_full_name [$pin instance]]]} {
          set held [expr {$held + [get_property $point arrival] - $before}]
        }
        set before [get_property $point arrival]
      }
      set room [expr {min($room, [get_property $path slack] + $held)}]
    }
  }
  return $room
}
proc advance_late_leaves {registers inputs input_target late_bound reach_um fanout setup_margin} {
  global block clock_wire_delay
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach item [port_offsets $registers] {
    lassign $item iterm offset
    set leaf [clock_leaf $iterm]
    if {$leaf ne {}} {
      dict lappend leaves $leaf [list $offset [expr {[dict exists $inputs [$iterm getInst]] ? $input_target : 0.0}]]
    }
  }
  set moves {}
  dict for {leaf items} $leaves {
    set offsets [lmap item $items {lindex $item 0}]
    set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set target [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
    set shift [expr {$target < 0.0 ? $mean - $target : [tcl::mathfunc::max {*}$offsets] - $late_bound}]
    if {$shift >= 10.0} {
      set shift [expr {min($shift, [setup_room $leaf] - $setup_margin)}]
    }
    if {$shift >= 10.0} {
      lappend moves [list $leaf $shift]
    }
  }
  set moved 0
  set removed 0
  foreach move [lsort -real -decreasing -index 1 $moves] {
    lassign $move leaf shift
    set input [$leaf findITerm A]
    set old [$input getNet]
    set wanted [expr {[pin_arrival $input] - $shift}]
    lassign [$input getAvgXY] found x y
    set best {}
    foreach net [tree_nets $old] {
      if {$net eq $old || $net eq [[$leaf findITerm Y] getNet] || [llength [$net getITerms]] > $fanout || [drives_registers $net]} {
        continue
      }
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        set reach [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
        if {$reach > $reach_um} {
          continue
        }
        set arrival [expr {[pin_arrival $iterm] + $clock_wire_delay * $reach}]
        set cost [expr {abs($arrival - $wanted)}]
        if {$arrival < [pin_arrival $input] - 10.0 && ($best eq {} || $cost < [lindex $best 0])} {
          set best [list $cost $net $arrival $reach]
        }
      }
    }
    if {$best eq {}} {
      continue
    }
    lassign $best cost net arrival reach
    set gain [expr {[pin_arrival $input] - $arrival}]
    $input disconnect
    $input connect $net
    incr moved
    puts [format "eco: leaf %s %.1f ps late, now on %s at %.1f um, %.1f ps earlier by estimate" \
      [$leaf getName] $shift [$net getName] $reach $gain]
    while {![llength [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] && ![llength [$old getBTerms]]} {
      set driver [$old getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      set next [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      incr removed
      set old $next
    }
  }
  puts "eco: $moved leaf buffers of late port registers on earlier nets, $removed buffers that fed them alone removed"
}

if {$pass eq "clock"} {
  if {[info exists eco_advance_reach]} {
    advance_late_leaves $registers [dict filter $registers value input] $eco_input_clock_target $eco_port_skew_target \
      $eco_advance_reach $eco_advance_fanout $eco_setup_margin
    destroy_changed_wires
    read_routes $::env(SDC_FILE)
    lassign [port_skew [port_offsets $registers]] beyond worst early late
    puts [format "eco: %d port registers beyond %.1f ps (%d early, %d late), worst %.1f ps, new nets on Steiner trees" \
      $beyond $eco_port_skew_bound $early $late $worst]
    foreach item [lrange [lsort -real -index 1 [port_offsets $registers]] 0 9] {
      puts [format "eco: %+6.1f ps %s" [lindex $item 1] [[[lindex $item 0] getInst] getName]]
    }
  }
  set step_master [$db findMaster [lindex $clock_buffers 0]]
  set added 0
  for {set round 1} {$round <= $eco_clock_rounds} {incr round} {
    lassign [clock_groups $registers] branches pins
    dict for {driver values} $branches {
      set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {$offset >= -$eco_port_skew_target || [tcl::mathfunc::max {*}$values] + $eco_clock_step >= $eco_port_skew_target} {
        continue
      }
      set count 1
      set inst [$driver getInst]
      set net [$driver getNet]
      set loads [dict get $pins $driver]
      set last_master [expr {[regexp {^BUF} [[$inst getMaster] getName]] ? [$inst getMaster] : [$db findMaster [lindex $clock_buffers end]]}]
      foreach iterm $loads {
        $iterm disconnect
      }
      for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block [expr {$index == $count - 1 ? $last_master : $step_master}] eco_clock_delay_${stage_name}_$added]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block eco_clock_delay_${stage_name}_${added}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        incr added
      }
      foreach iterm $loads {
        $iterm connect $net
      }
    }
    destroy_changed_wires
    read_routes $::env(SDC_FILE)
    lassign [port_skew [port_offsets $registers]] beyond worst early late
    puts [format "eco: clock round %d, %d delay buffers, %d port registers beyond %.1f ps (%d early, %d late), worst %.1f ps, new nets on Steiner trees" \
      $round $added $beyond $eco_port_skew_bound $early $late $worst]
  }
} else {
  # On a routed database repair_timing would time changed nets on the global
  # routes read back from the guides, which can miss a pin (RSZ-0074). It is
  # told that the design is not routed, so that it keeps the Steiner trees.
  rename design_is_routed design_is_routed_by_wires
  proc design_is_routed {args} {
    return 0
  }
  if {$pass eq "setup"} {
    # Repair holds scan_en and test_mode constant, so it never saw the slew
    # of the scan enable tree. They are free for the slew repair.
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $eco_slew_margin
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization 80
  } elseif {[info exists shift_sdc]} {
    # hold in each mode under its own constraints
    repair_design -slew_margin $eco_slew_margin
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 80
    read_routes $shift_sdc
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 80
    # The hold buffers that the repair put between the data inputs and their
    # first registers are taken out again. Hold repair judges a driver's
    # setup by the best of its loads, and with both corners loaded it put 11
    # buffers on prim_y[15]'s path to the input skid buffer, taking its setup
    # at SS from about +20 ps to -177.9 ps (run r39). Marked dont_touch, the
    # nets got the buffers all the same. What hold such a path still misses
    # is then padded at its own load pin, as far as its setup allows.
    if {[info exists eco_hold_keep_inputs]} {
      read_routes $::env(SDC_FILE)
      set removed [remove_input_hold_buffers $eco_hold_keep_inputs $eco_setup_margin]
      puts "eco: $removed hold buffers behind the inputs $eco_hold_keep_inputs taken out again"
    }
    read_routes $::env(SDC_FILE)
    if {[info exists eco_hold_keep_inputs]} {
      pad_input_hold $eco_hold_keep_inputs $eco_hold_pad_cell $eco_hold_margin $eco_setup_margin $eco_hold_pad_cost $eco_hold_pad_limit
    }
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
  report_eco $reports/${stage_name}_repaired.txt "after the $pass repair, $corner corner, changed nets on Steiner trees"
}
file delete $spef $spef.kept $spef.changed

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

destroy_changed_wires
global_connect
write_db $output
