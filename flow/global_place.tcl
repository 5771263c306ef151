source [file dirname [info script]]/common.tcl

load_stage $out_dir/pdn.odb slow
set_thread_count $::env(THREADS)
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -timing_driven -density $place_density

# scan chains
# Flops are cut into one band of rows per chain and linked row by row in a
# serpentine that starts at the pin edge. SDFH has only QN, so every link
# inverts. Each chain goes in between its scan_in port and whatever that port
# fed before (the tiles' chains, at the top), and ends on its scan_out port
# where that port is still tied off; the tie and buffers behind it go.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc tied_off {net} {
  set driver [driver_of $net]
  while {$driver ne {}} {
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chain_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  $bterm getName
}]]
set chains [llength $chain_inputs]
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm [lindex $chain_inputs $chain]]
  set output [$block findBTerm [string map {scan_in scan_out} [$input getName]]]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$input getName]]
    $input connect $net
  }
  set loads [$net getITerms]
  set old [$output getNet]
  set tied [expr {$old ne "NULL" && [tied_off $old]}]
  if {![llength $loads] && !$tied} {
    puts "scan chain [$input getName]: nothing to feed and [$output getName] has a driver, left open"
    lappend lengths 0
    continue
  }

  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set rows {}
  foreach flop $band {
    dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
  }
  set order {}
  set from_pins [expr {[info exists pin_edge] && $pin_edge eq "right"}]
  foreach row [lsort -integer [dict keys $rows]] {
    if {$from_pins} {
      lappend order {*}[lsort -integer -decreasing -index 1 [dict get $rows $row]]
    } else {
      lappend order {*}[lsort -integer -index 1 [dict get $rows $row]]
    }
    set from_pins [expr {!$from_pins}]
  }

  foreach iterm $loads {
    $iterm disconnect
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }
  foreach iterm $loads {
    $iterm connect $net
  }

  if {$tied} {
    $output disconnect
    $output connect $net
    while {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      set upstream [expr {[string match BUF* [[$driver getMaster] getName]] ? [[$driver findITerm A] getNet] : "NULL"}]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $upstream
    }
  }
  lappend lengths [llength $order]
}
puts "scan chains: $chains, lengths $lengths"
global_connect

# checks
set misses {}

tee -variable report -quiet {check_setup -verbose}
foreach line [split [string trim $report] \n] {
  lappend misses "check_setup: $line"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend misses "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "macro [$inst getName] lies outside the core"
  } elseif {![$inst isFixed]} {
    lappend misses "macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend misses "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend misses "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend misses "power grid [$net getName]: $message"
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
