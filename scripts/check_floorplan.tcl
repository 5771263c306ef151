read_db $::env(CHECK_ODB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set level [$block getName]
source [file dirname [info script]]/../flow/settings_$level.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}
proc note {text} {
  puts "note: $text"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
note [format "%s, die %.3f x %.3f um, core %.3f x %.3f um" $level \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]

# stage: a floorplan has no placed standard cell other than taps
set cell_area 0.0
set placed 0
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$inst isPlaced]} {
    incr placed
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]

# utilization, judged at the floorplan only
if {[info exists core_utilization]} {
  set target [expr {100.0 * $core_utilization}]
  set tolerance [expr {100.0 * $utilization_tolerance}]
  if {$placed} {
    note [format "placed database: utilization %.1f%%, judged at the floorplan only" $utilization]
  } elseif {abs($utilization - $target) > $tolerance} {
    miss [format "utilization %.1f%% is outside %.0f%% +- %.0f points" $utilization $target $tolerance]
  } else {
    note [format "utilization %.1f%%" $utilization]
  }
}

# outline
set aspect [expr {double([$core dy]) / [$core dx]}]
lassign $aspect_limits aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  miss [format "core aspect %.3f is outside %.2f to %.2f" $aspect $aspect_low $aspect_high]
}

# routing layers
set limit [dict get {vps_tile M6 vps_top M7} $level]
set limit_level [[$tech findLayer $limit] getRoutingLevel]
if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > $limit_level} {
  miss "max_routing_layer $max_routing_layer is above $limit"
}

# pins
proc edge_of {box die} {
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges left }
  if {[$box xMax] >= [$die xMax]} { lappend edges right }
  if {[$box yMin] <= [$die yMin]} { lappend edges bottom }
  if {[$box yMax] >= [$die yMax]} { lappend edges top }
  return $edges
}
set edge_names {top north bottom south left west right east}
set sides {}
if {$level eq "vps_tile"} {
  set sides [list * $pin_edge]
} else {
  lappend sides {*}$pin_sides
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want {}
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    miss "pin $name has no shape"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edges [edge_of $box $die]
      if {$level eq "vps_tile" && $layer ni $pin_layers} {
        miss "pin $name is on $layer, not on [join $pin_layers { or }]"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        miss "pin $name is on $layer, above $limit"
      }
      if {$want ne {} && $want ni $edges} {
        miss "pin $name is on the [join [lmap edge $edges {dict get $edge_names $edge}] {/}] edge, not [dict get $edge_names $want]"
      }
    }
  }
}

# taps: every spot of a row within the limit of a tap on each of its two wells
if {![llength $taps]} {
  miss "no taps"
} else {
  set row_taps {}
  foreach tap $taps {
    set box [$tap getBBox]
    dict lappend row_taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set limit_dbu [expr {$tap_distance_limit * $dbu}]
  set worst 0
  set worst_row {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    foreach neighbour [list [expr {$y - $row_height}] [expr {$y + $row_height}]] {
      set xs {}
      foreach at [list $y $neighbour] {
        if {[dict exists $row_taps $at]} {
          foreach x [dict get $row_taps $at] {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
              lappend xs $x
            }
          }
        }
      }
      if {![llength $xs]} {
        set reach [expr {[$box xMax] - [$box xMin]}]
      } else {
        set xs [lsort -real $xs]
        set reach [expr {max([lindex $xs 0] - [$box xMin], [$box xMax] - [lindex $xs end])}]
        for {set i 1} {$i < [llength $xs]} {incr i} {
          set reach [expr {max($reach, ([lindex $xs $i] - [lindex $xs [expr {$i - 1}]]) / 2.0)}]
        }
      }
      if {$reach > $worst} {
        set worst $reach
        set worst_row [format "%.3f to %.3f um at y %.3f um" [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {$y / $dbu}]]
      }
    }
  }
  if {$worst > $limit_dbu} {
    miss [format "a spot in the row from %s lies %.1f um from its nearest tap, over %.0f um" $worst_row [expr {$worst / $dbu}] $tap_distance_limit]
  } else {
    note [format "%d taps, farthest spot %.1f um from a tap" [llength $taps] [expr {$worst / $dbu}]]
  }
}

# scan flops and chains
set flops 0
set plain {}
set linked 0
set heads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clocked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {!$clocked || [string match ICG* [$master getName]] || [$master isBlock]} {
    continue
  }
  incr flops
  if {![string match SDF* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]])} {
    incr linked
  }
}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]] && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} {
    incr heads
  }
}
foreach flop [lrange $plain 0 4] {
  miss "flop $flop is not a scan flop"
}
if {[llength $plain] > 5} {
  miss "[expr {[llength $plain] - 5}] more flops are not scan flops"
}
if {$heads} {
  note "$flops flops, $linked with a driven scan input, $heads scan inputs in use"
} else {
  note "$flops flops, scan chains not stitched yet"
}

# top: tiles, memories, channels
if {$level eq "vps_top"} {
  set center [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set tiles {}
  set memories {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "vps_tile"} {
      lappend tiles $inst
    } elseif {[string match fakeram7_* $master]} {
      lappend memories $inst
    }
  }
  set columns {left {} right {}}
  foreach tile $tiles {
    set box [$tile getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2.0 < $center ? "left" : "right"}]
    dict lappend columns $side $tile
    set want [lindex $tile_column_orients [expr {$side eq "left" ? 0 : 1}]]
    if {[$tile getOrient] ne $want} {
      miss "tile [$tile getName] in the $side column is [$tile getOrient], not $want"
    }
  }
  set spine_low [$die xMin]
  set spine_high [$die xMax]
  dict for {side column} $columns {
    set boxes [lsort -integer -index 1 [lmap tile $column {
      set box [$tile getBBox]
      list [$tile getName] [$box yMin] [$box yMax] [$box xMin] [$box xMax]
    }]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      set gap [expr {([lindex $boxes $i 1] - [lindex $boxes [expr {$i - 1}] 2]) / $dbu}]
      if {$gap > $channel_limit} {
        miss [format "channel of %.1f um between %s and %s, over %.0f um" $gap \
          [lindex $boxes [expr {$i - 1}] 0] [lindex $boxes $i 0] $channel_limit]
      }
    }
    foreach box $boxes {
      if {$side eq "left"} {
        set spine_low [expr {max($spine_low, [lindex $box 4])}]
      } else {
        set spine_high [expr {min($spine_high, [lindex $box 3])}]
      }
    }
  }
  note "[llength [dict get $columns left]] tiles in the left column, [llength [dict get $columns right]] in the right, [llength $memories] memories"
  set band_low [expr {[$core yMax] - $sram_band_height * $dbu}]
  foreach memory $memories {
    set box [$memory getBBox]
    if {[$box xMin] < $spine_low || [$box xMax] > $spine_high || [$box yMin] < $band_low} {
      miss "memory [$memory getName] lies outside the spine's north band"
    }
  }
}

if {[llength $misses]} {
  puts "check_floorplan: [llength $misses] misses"
  exit 1
}
puts "check_floorplan: clean"
