source [file dirname [info script]]/common.tcl

# one script, three stages: gpl (global placement and scan), place (repair,
# legalisation and reports) and image (the picture, in the gui)
set stage $::env(STAGE)

# cells only, fine enough that each shows
if {$stage eq "image"} {
  read_db [file normalize $::env(ODB)]
  set die [[ord::get_db_block] getDieArea]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
  save_image -area $area -resolution 0.25 [file normalize $::env(IMAGE)]
  exit
}

set tile_views $::env(TILE_VIEW_DIR)
load_stage $out_dir/[dict get {gpl pdn place gpl} $stage].odb slow
read_liberty $tile_views/vps_tile_slow.lib
set_thread_count $::env(THREADS)
read_constraints $::env(SDC_FILE)

# rst_n has its bound but no input delay, so the timer leaves the path to the
# first synchronizer stage unconstrained and the bound unused. A zero delay on
# clk puts the bound to work.
set_input_delay 0 -clock clk [get_ports rst_n]

source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$stage eq "gpl"} {
  global_placement -timing_driven -density $place_density

  # scan chains
  # Each top chain already runs through one chain of a tile on its way to its
  # scan_out pin. The top's own flops are cut by y into one band a chain, the
  # northern bands going to the chains of the northern tiles, linked row by row
  # in a serpentine, and put between the tile and the pin. The links stay
  # short, since SI is timed in the functional mode too. SDFH has only QN, so
  # every link inverts.
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set chain_outputs {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set y 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set y [[[$iterm getInst] getBBox] yMax]
      }
    }
    lappend chain_outputs [list [$bterm getName] $y]
  }
  set chain_outputs [lmap chain [lsort -integer -decreasing -index 1 $chain_outputs] {lindex $chain 0}]
  set chains [llength $chain_outputs]
  set flops [lsort -integer -decreasing -index 2 $flops]
  set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set rows {}
    foreach flop $band {
      dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
      lappend order {*}[lsort -integer -index 1 -[expr {$eastward ? "increasing" : "decreasing"}] [dict get $rows $row]]
      set eastward [expr {!$eastward}]
    }

    set output [$block findBTerm [lindex $chain_outputs $chain]]
    set net [$output getNet]
    if {$net eq "NULL" || ![llength $order]} {
      error "scan chain [$output getName] has no driver to extend"
    }
    $output disconnect
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $net
      }
    }
    $output connect $net
    lappend lengths [llength $order]
  }
  puts "scan chains: $chains, top flops per chain [lindex $lengths 0] to [lindex $lengths end]"
  global_connect

  # checks
  set misses {}
  tee -variable report -quiet {check_setup -verbose}
  foreach line [split [string trim $report] \n] {
    lappend misses "check_setup: $line"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
      lappend misses "macro [$inst getName] is not fixed"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend misses "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  if {[llength $misses]} {
    foreach miss $misses {
      puts "MISS $miss"
    }
    write_db $out_dir/gpl_failed.odb
    error "global placement: [llength $misses] checks failed"
  }
  write_db $out_dir/gpl.odb
  exit
}

set reports $out_dir/reports
file mkdir $reports

# repair sees both modes, as in the tile
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# first without SLVT, then SLVT only where timing still fails
# The core is mostly tiles, so the utilization bar of repair counts them too.
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 95
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -repair_tns 100 -max_utilization 95

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $out_dir/place.odb

# reports, in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/place_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

set summary [open $reports/place_summary.txt w]
puts $summary [format "worst setup slack  %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "total setup slack  %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set failing [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
puts $summary [format "failing endpoints  %8d" $failing]
puts $summary [format "worst hold slack   %8.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# areas of the floorplan, found from the tiles
set core [$block getCoreArea]
set columns_low {}
set columns_high {}
set tiles_low {}
set tiles_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vps_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} {
    lappend columns_low [$box xMax]
  } else {
    lappend columns_high [$box xMin]
  }
  lappend tiles_low [$box yMin]
  lappend tiles_high [$box yMax]
}
set spine_low [tcl::mathfunc::max {*}$columns_low]
set spine_high [tcl::mathfunc::min {*}$columns_high]
set tiles_low [tcl::mathfunc::min {*}$tiles_low]
set tiles_high [tcl::mathfunc::max {*}$tiles_high]
set areas [dict create \
  "north band" [list [$core xMin] $tiles_high [$core xMax] [$core yMax]] \
  spine [list $spine_low $tiles_low $spine_high $tiles_high] \
  "south band" [list [$core xMin] [$core yMin] [$core xMax] $tiles_low]]

set counts {}
set cell_areas {}
set vts {}
set placed {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[string match SDFH* $name]} {
    set kind "scan flops"
  } elseif {[string match ICG* $name]} {
    set kind "clock gates"
  } elseif {[string match {BUFx*} $name] || [string match {INVx*} $name]} {
    set kind "buffers and inverters"
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set cell_areas $kind [expr {[dict exists $cell_areas $kind] ? [dict get $cell_areas $kind] + $area : $area}]
  if {$kind eq "taps"} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} $name -> vt
  dict incr vts $vt
  incr total
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {where box} $areas {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set placed $where [expr {[dict exists $placed $where] ? [dict get $placed $where] + $area : $area}]
    }
  }
}
puts $summary ""
foreach kind [lsort [dict keys $counts]] {
  puts $summary [format "%-22s %7d  %9.1f um2" $kind [dict get $counts $kind] [dict get $cell_areas $kind]]
}

# macros are taken out of the band's free area
puts $summary ""
dict for {where box} $areas {
  lassign $box x0 y0 x1 y1
  set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro [$inst getBBox]
      set dx [expr {min($x1, [$macro xMax]) - max($x0, [$macro xMin])}]
      set dy [expr {min($y1, [$macro yMax]) - max($y0, [$macro yMin])}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - double($dx) * $dy}]
      }
    }
  }
  set free [expr {$free / ($dbu * $dbu)}]
  set used [expr {[dict exists $placed $where] ? [dict get $placed $where] : 0.0}]
  puts $summary [format "%-11s %9.1f um2 free, %8.1f um2 of cells, utilization %4.1f%%" $where $free $used [expr {100.0 * $used / $free}]]
}

# Vt shares, here and over both levels
# The tile's counts come from its own placement summary, once per copy.
puts $summary ""
set tile_summary [file dirname $tile_views]/reports/place_summary.txt
set tile_vts {}
if {[file exists $tile_summary]} {
  set file [open $tile_summary]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\w+)\s+cells\s+(\d+)} $line -> name count]} {
      dict set tile_vts $name $count
    }
  }
  close $file
}
set copies [llength $columns_low]
incr copies [llength $columns_high]
set both_total $total
dict for {name count} $tile_vts {
  incr both_total [expr {$copies * $count}]
}
foreach vt [lsort [dict keys $vts]] {
  set name [vt_name $vt]
  set both [dict get $vts $vt]
  if {[dict exists $tile_vts $name]} {
    incr both [expr {$copies * [dict get $tile_vts $name]}]
  }
  puts $summary [format "%-4s cells %7d  %5.1f%%   with %d tiles %8d  %5.1f%%" $name [dict get $vts $vt] \
    [expr {100.0 * [dict get $vts $vt] / $total}] $copies $both [expr {100.0 * $both / $both_total}]]
}
if {[dict exists $vts SL]} {
  set slvt [dict get $vts SL]
  if {[dict exists $tile_vts SLVT]} {
    incr slvt [expr {$copies * [dict get $tile_vts SLVT]}]
  }
  if {$slvt > $slvt_share_limit * $both_total} {
    puts $summary "note: SLVT above [expr {100 * $slvt_share_limit}]% of the cells of both levels"
  }
}

# worst paths with their logic depth
# The second list leaves out the scan links and ports, and shows one path a
# register bank, which is where the logic itself is short of time.
proc path_line {end} {
  set depth 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  return [format "%8.1f %6d  %-50s %s" [get_property $end slack] [expr {$depth - 1}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
puts $summary ""
puts $summary [format "%8s %6s  %-50s %s" slack depth startpoint endpoint]
foreach end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  puts $summary [path_line $end]
}
puts $summary ""
puts $summary "without scan links and scan ports, one path a register bank"
set banks {}
foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  if {[string match */SI $to] || [string match scan_* $from] || [string match scan_* $to]} {
    continue
  }
  set bank [regsub {\[\d+\].*$} $to {}]
  if {[dict exists $banks $bank]} {
    continue
  }
  dict set banks $bank 1
  puts $summary [path_line $end]
  if {[dict size $banks] == 25} {
    break
  }
}
close $summary
