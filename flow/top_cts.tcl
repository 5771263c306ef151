source [file dirname [info script]]/common.tcl

# setup at the slow corner, hold at the fast one, clock slew at the typical one
set tile_views $::env(TILE_VIEW_DIR)
read_db $out_dir/place.odb
define_corners slow fast typical
source $platform_dir/liberty_suppressions.tcl
foreach corner {slow fast typical} {
  foreach lib [concat [cell_libs $corner $repair_vts] [macro_libs] [list $tile_views/vps_tile_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(THREADS)
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out_dir/reports
file mkdir $reports

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The platform prices clock wires at M1's resistance, and the tree is routed
# on M5 and up.
set_wire_rc -clock -layer $clock_wire_layer

# The tiles leave the tree while it is built. With their clock pins on it the
# builder balanced every clock gate and SRAM against the tiles' insertion
# delay, far from the registers (run r18). Without them it still balances each
# gated branch by its own insertion delay. Each tile's clock pin is driven by
# a buffer of its own at the tile's edge, since a tree wire of up to 60 um to
# the pin gave it 77 to 100 ps of slew at typical (run r26), and it is that
# buffer's input which leaves the tree.
set tile_clocks {}
set tile_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vps_tile"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set master [$db findMaster $tile_clock_buffer]
  set x [expr {$x - [$box xMin] > [$box xMax] - $x ? [$box xMax] : [$box xMin] - [$master getWidth]}]
  set buffer [odb::dbInst_create $block $master tile_clock_$tile_buffers]
  set output [odb::dbNet_create $block tile_clock_${tile_buffers}_net]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  dict set tile_clocks $input $net
  incr tile_buffers
}
# Every clock gate takes the SLVT cell of its size, as the tree's buffers do,
# so that gated and ungated branches scale alike between the corners.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICG\w+_ASAP7_75t_)R$} $master -> stem]} {
    $inst swapMaster [$db findMaster ${stem}SL]
    incr swapped
  }
}
puts "clock gates on SLVT: $swapped"
set_dont_use $dont_use_cells
unset_dont_use $repair_scan_flops
repair_clock_inverters
# The builder leaves the clock gates' own trees out of its balance. Counted
# in, it delayed the whole register tree by seven buffers (190 ps at SS in run
# r36) to meet the gated branches, which the balance passes below move up the
# tree instead.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load \
  -no_insertion_delay
set_propagated_clock [all_clocks]

proc typical_slew {pin} {
  array set keys {-corner typical}
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $worst
}

# The RTL instantiates the smallest gate. Where one drives its loads slower
# than the clock-pin limit at typical (the SRAM clocks, 188.3 ps in run r23),
# it takes the gate of four times the drive.
estimate_parasitics -placement
set upsized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [typical_slew [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]])}]
    }
  }
  if {$worst > $clock_slew_limit - 10.0} {
    $inst swapMaster [$db findMaster $clock_gate_strong]
    incr upsized
    puts [format "clock gate %s: %.1f ps at its loads, now %s" [$inst getName] $worst $clock_gate_strong]
  }
}
puts "clock gates upsized: $upsized"

# The tile's insertion delay is the mean of its view's shortest and longest
# clock tree paths, since setup into a tile takes the one and hold the other.
# A view without a tree has no insertion delay to allow for.
proc tile_insertion {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern {pin\("clk"\)\s*\{.*?SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)}
  set delays {}
  foreach side {min max} {
    if {![regexp [string map [list SIDE $side] $pattern] $text -> delay]} {
      error "$file gives its clk pin no $side clock tree path"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}
set insertion [expr {$tile_view_has_tree ? [tile_insertion $tile_views/vps_tile_slow.lib] : 0.0}]

proc arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
proc distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}
# a tile's pin counts as its registers, which its own tree clocks later
proc sink_arrival {iterm} {
  set delay [expr {[[[$iterm getInst] getMaster] getName] eq "vps_tile" ? $::insertion : 0.0}]
  return [expr {[arrival $iterm] + $delay}]
}
proc clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock]) && ![string match ICG* [$master getName]]}]
}

# The ungated tree: its buffers are the taps, its leaf buffers and clock gates
# the branches that can move. A branch's own delay is the mean arrival at its
# sinks less the arrival at its input.
proc ungated_tree {} {
  set taps {}
  set branches {}
  set nets [list [[$::block findBTerm clk] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend branches $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        lappend nets $output
        set loads [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] && [llength [lmap load $loads {expr {[clock_sink $load] ? $load : [continue]}}]] == [llength $loads]} {
          lappend branches $inst
        } else {
          lappend taps $inst
        }
      }
    }
  }
  return [list $taps $branches]
}
proc branch_sinks {inst} {
  set sinks {}
  set nets [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[clock_sink $iterm]} {
        lappend sinks $iterm
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $sinks
}
proc branch_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
proc remove_dangling {buffers} {
  set names [lmap inst $buffers {$inst getName}]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    set left {}
    foreach name $names {
      set inst [$::block findInst $name]
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
        lappend left $name
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
    set names $left
  }
  return $removed
}

# Each branch whose sinks sit more than 30 ps from the registers' mean
# arrival moves to a tap, through a buffer of its own beside the tap so that
# the tap's other branches keep their delay. The tap is the one whose arrival,
# with that buffer and the wire to the branch priced per micron, puts the
# branch's sinks nearest the mean. A branch moves only to a tap that already
# drives it, higher up its own path from the root, so that it keeps that path
# in common with its neighbours. Free to take any tap, a late gated branch of
# the south merge stage was hung on a tap 87 ps from the root and fed through
# fifteen buffers, and a path from a row into it shared 57 ps of 925 ps of
# clock with its launch (run r29, worst setup path). Each tap takes four
# branches a pass, and a branch stays where no tap brings it 5 ps nearer. Each
# tile, not yet on the tree, hangs on any tap in the same way, with the tile's
# insertion delay as its own delay. Long new
# wires are then buffered, and the pass is repeated on the rebuilt tree against
# the first pass's mean. A move shifts the arrivals of its neighbours, so the
# passes end when one moves almost nothing (four in run r19).
set clock_balance_bound 30.0
set clock_tap_buffer [lindex $clock_buffers 0]
set clock_tap_delay 20.0
set clock_tap_fanout 4
# A branch that moves far, mostly a gated tree of the output or merge stage
# fed from the spine's north, gets a line of strong buffers of its own,
# down the spine first and then across, one every express step. Left to the
# net repair, such a line of 870 um took 0.59 ps/um at SS instead of the
# 0.4 that it was priced at, and the output stage's registers stayed 131 ps
# late (trials of run r38).
proc express_line {net from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dbu $::dbu
  set rise [expr {abs($y1 - $y0) / double($dbu)}]
  set reach [expr {$rise + abs($x1 - $x0) / double($dbu)}]
  set count [expr {int($reach / $::clock_express_step)}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $::clock_express_step}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * round($along * $dbu)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * round(($along - $rise) * $dbu)}]
      set y $y1
    }
    set stage [odb::dbInst_create $::block [$::db findMaster $::clock_express_buffer] ${name}_$index]
    set next [odb::dbNet_create $::block ${name}_${index}_net]
    $next setSigType CLOCK
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $next
    $stage setLocation [expr {int($x)}] [expr {int($y)}]
    $stage setPlacementStatus PLACED
    set net $next
  }
  return $net
}
# point at a distance along the path from one point to another, down or up
# first and then across, as the express lines run
proc along_path {from to along_um} {
  lassign $from x0 y0
  lassign $to x1 y1
  set along [expr {round($along_um * $::dbu)}]
  set rise [expr {abs($y1 - $y0)}]
  if {$along <= $rise} {
    return [list $x0 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]]
  }
  set across [expr {min($along - $rise, abs($x1 - $x0))}]
  return [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $across}] $y1]
}
# A tap's new branch buffers stand apart along their branches' paths, 8 um
# from the tap and 4 um more for each buffer before, up to 40 um. Placed at
# the tap, 33 BUFx12f came within 8 um of one branch point and drew 2.49% of
# static drop there (run r39).
set clock_tap_spread {8.0 4.0 40.0}
set tap_buffers {}
proc ancestors {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    lappend found [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return $found
}
proc balance_pass {pass tiles target} {
  global clock_wire_delay clock_balance_bound insertion clock_tap_buffer clock_tap_delay clock_tap_fanout
  global clock_express_reach clock_express_delay clock_express_buffer
  lassign [ungated_tree] taps branches
  set points {}
  foreach tap $taps {
    lappend points [list $tap [arrival [$tap findITerm Y]] [centre $tap]]
  }
  set moves {}
  foreach inst $branches {
    set sinks [branch_sinks $inst]
    if {![llength $sinks]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {sink_arrival $sink}]] / [llength $sinks]}]
    if {abs($mean - $target) <= $clock_balance_bound} {
      continue
    }
    set input [branch_input $inst]
    lappend moves [list $input [expr {$mean - [arrival $input]}] [centre $inst] [$inst getName] $mean [expr {abs($mean - $target)}] [ancestors $input]]
  }
  set moves [lsort -real -decreasing -index 5 $moves]
  foreach {iterm net} $tiles {
    lassign [$iterm getAvgXY] found x y
    lappend moves [list $iterm [expr {$insertion + $clock_tap_delay}] [list $x $y] [[$iterm getInst] getName] {} 0 *]
  }
  set moved 0
  set tap_use {}
  foreach move $moves {
    lassign $move iterm own point name mean offset allowed
    set best {}
    set index 0
    foreach tap $points {
      lassign $tap inst tap_arrival tap_point
      if {$allowed ne "*" && [$inst getName] ni $allowed} {
        incr index
        continue
      }
      set reach [distance $tap_point $point]
      set per_micron [expr {$reach > $clock_express_reach ? $clock_express_delay : $clock_wire_delay}]
      set cost [expr {abs($tap_arrival + $clock_tap_delay + $per_micron * $reach + $own - $target)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $index $reach]
      }
      incr index
    }
    lassign $best cost index reach
    if {$best eq {} || ($mean ne {} && $cost > abs($mean - $target) - 5.0)} {
      continue
    }
    lassign [lindex $points $index] inst tap_arrival tap_point
    dict incr tap_use $inst
    if {[dict get $tap_use $inst] >= $clock_tap_fanout} {
      set points [lreplace $points $index $index]
    }
    set express [expr {$reach > $clock_express_reach}]
    set master [$::db findMaster [expr {$express ? $clock_express_buffer : $clock_tap_buffer}]]
    set buffer [odb::dbInst_create $::block $master clock_tap_${pass}_$moved]
    set output [odb::dbNet_create $::block clock_tap_${pass}_${moved}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm Y] getNet]
    [$buffer findITerm Y] connect $output
    lassign $::clock_tap_spread first step limit
    set used [expr {[dict exists $::tap_buffers [$inst getName]] ? [dict get $::tap_buffers [$inst getName]] : 0}]
    dict incr ::tap_buffers [$inst getName]
    set slots [expr {int(($limit - $first) / $step) + 1}]
    set start [along_path $tap_point $point [expr {min($first + ($used % $slots) * $step, $reach / 2.0)}]]
    $buffer setLocation {*}$start
    $buffer setPlacementStatus PLACED
    if {$express} {
      set output [express_line $output $start $point clock_express_${pass}_$moved]
    }
    $iterm disconnect
    $iterm connect $output
    incr moved
    puts [format "clock balance %d: %s from %s ps to tap %s at %.1f ps, %.1f um away, own delay %.1f ps" $pass $name \
      [expr {$mean eq {} ? "none" : [format %.1f $mean]}] [$inst getName] $tap_arrival $reach $own]
  }
  set removed [remove_dangling $taps]
  puts [format "clock balance %d: target %.1f ps, %d branches and tiles moved, %d buffers left without loads removed" $pass $target $moved $removed]
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::clock_wire_length
  estimate_parasitics -placement
}
estimate_parasitics -placement
set latencies [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {get_property $pin arrival_max_rise}]
set balance_target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
balance_pass 1 $tile_clocks $balance_target
for {set pass 2} {$pass <= 4} {incr pass} {
  balance_pass $pass {} $balance_target
}

# Legalization moves the new buffers and any clock gate that they crowd, by up
# to 25 um in run r19, which shifted a gated branch by 50 ps. One more pass
# runs on the legal tree.
detailed_placement
balance_pass 5 {} $balance_target
detailed_placement

# port budgets move to the tree's mean arrival once it exists
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Slew is repaired and hold is repaired with scan_en and test_mode free, so
# that their trees and the shift paths are served too. Setup is repaired in
# the functional mode, since scan_en and its tree have the shift clock's 10 ns.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design

# The passes price a moved branch by the delay that it had where it stood,
# and slew repair then buffers their long wires again, so branches still
# arrive up to 130 ps early (run r25). Each branch whose sinks are early by
# more than the trim bound gets buffers in front of its input, one per tap
# delay of its shortfall, and the rounds repeat on the measured tree. Late
# branches keep their place and pull the mean up.
proc trim_round {round} {
  global clock_trim_bound clock_tap_delay clock_tap_buffer
  set latencies [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {get_property $pin arrival_max_rise}]
  set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  lassign [ungated_tree] taps branches
  # Every branch is timed before the first edit. Timed between edits, the
  # timer's levels went stale on a lockup latch and it stopped (STA-2300).
  set early {}
  foreach inst $branches {
    set sinks [branch_sinks $inst]
    if {![llength $sinks]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {sink_arrival $sink}]] / [llength $sinks]}]
    set count [expr {int(($target - $mean) / $clock_tap_delay)}]
    if {$target - $mean > $clock_trim_bound && $count >= 1} {
      lappend early [list $inst $mean $count]
    }
  }
  set added 0
  set trimmed 0
  foreach item $early {
    lassign $item inst mean count
    set input [branch_input $inst]
    set point [centre $inst]
    for {set index 0} {$index < $count} {incr index} {
      set name clock_delay_${round}_${trimmed}_$index
      set buffer [odb::dbInst_create $::block [$::db findMaster $clock_tap_buffer] $name]
      set output [odb::dbNet_create $::block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      [$buffer findITerm Y] connect $output
      $buffer setLocation {*}$point
      $buffer setPlacementStatus PLACED
      $input disconnect
      $input connect $output
    }
    incr added $count
    incr trimmed
    puts [format "clock trim %d: %s at %.1f ps, %d buffers" $round [$inst getName] $mean $count]
  }
  puts [format "clock trim %d: target %.1f ps, %d branches, %d buffers" $round $target $trimmed $added]
  estimate_parasitics -placement
}
set clock_trim_bound 15.0
trim_round 1
trim_round 2
detailed_placement
estimate_parasitics -placement
trim_round 3
detailed_placement

# A leaf net whose registers see more clock slew than the limit, less 10 ps,
# gives its farther half of the loads to a copy of its buffer at their
# centre, fed from the same net as the buffer. In trial T5 of run r38 one
# such net of the north merge stage reached a register 50 um from its buffer
# at 67.3 ps at typical, and a stronger buffer took that only to 65.8 ps.
estimate_parasitics -placement
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set source [centre $inst]
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set worst [expr {max($worst, [typical_slew [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]])}]
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm [distance $source [list $x $y]] $x $y]
  }
  if {$worst <= $clock_slew_limit - 10.0 || [llength $loads] < 2} {
    continue
  }
  set far [lrange [lsort -real -index 1 $loads] [expr {[llength $loads] / 2}] end]
  set x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / double([llength $far]))}]
  set copy [odb::dbInst_create $block [$inst getMaster] clock_split_$split]
  set output [odb::dbNet_create $block clock_split_${split}_net]
  $output setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $output
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $output
  }
  incr split
  puts [format "clock split %s: %.1f ps at its loads, %d of %d loads to %s" [$inst getName] $worst [llength $far] [llength $loads] [$copy getName]]
}
puts "clock nets split: $split"
detailed_placement

# The tree's cells are fixed, so that later legalizations move only logic.
set fixed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|ICG)} $master]} {
    continue
  }
  set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "clock tree: $fixed cells fixed in place"
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100 -max_utilization 95
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin -max_utilization 95
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose

global_connect
write_db $out_dir/cts.odb

# reports, in the functional mode
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_hold_paths.txt
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

set summary [open $reports/cts_summary.txt w]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format "%.1f ps" [get_property [lindex $paths 0] slack]] : "none"}]
    puts $summary [format "%-5s worst %-5s %s" $corner $check $slack]
  }
}
puts $summary [format "total setup slack %10.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "total hold slack  %10.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Registers on port paths must sit within 5% of the period of their clock's
# mean arrival at every corner, or within 30 ps where that is more.
set port_registers {}
set inputs [get_ports -filter "direction == input" {prim_* rec_* clip_* reissue_* ahb_* hresetn scan_in*}]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [regsub {/[^/]+$} [get_full_name [get_property $end endpoint]] {}] 1
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [regsub {/[^/]+$} [get_full_name [get_property $end startpoint]] {}] 1
}
puts $summary ""
foreach clock {clk hclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set bound [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
  dict for {corner mean} $means {
    set mean [sta::time_sta_ui $mean]
    set times {}
    set offsets {}
    dict for {pin corners} $pins {
      set time [sta::time_sta_ui [dict get $corners $corner]]
      lappend times $time
      if {[dict exists $port_registers [regsub {/[^/]+$} [get_full_name $pin] {}]]} {
        lappend offsets [list [expr {$time - $mean}] [get_full_name $pin]]
      }
    }
    set times [lsort -real $times]
    set offsets [lsort -real -decreasing -index 0 [lmap item $offsets {list [expr {abs([lindex $item 0])}] {*}$item}]]
    set outside [llength [lmap item $offsets {expr {[lindex $item 0] > $bound ? $item : [continue]}}]]
    puts $summary [format "%-4s %-7s mean latency %6.1f ps, registers %6.1f to %6.1f ps, port registers up to %5.1f ps off the mean, %d beyond %.1f ps" \
      $clock $corner $mean [lindex $times 0] [lindex $times end] [lindex $offsets 0 0] $outside $bound]
    if {$corner eq [lindex [dict keys $means] 0]} {
      foreach item [lrange $offsets 0 4] {
        puts $summary [format "     %+6.1f ps  %s" [lindex $item 1] [lindex $item 2]]
      }
    }
  }
}

# clock pins of registers, latches, gates and macros at the typical corner
set clock_pins [sta::all_registers -clock_pins]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || $master eq "vps_tile" || $master in $macro_cells} {
    lappend clock_pins [get_pins "[$inst getName]/[expr {[string match ICG* $master] ? "CLK" : "clk"}]"]
  }
}
set clock_pins [lsort -unique -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $clock_pins]
set slews {}
foreach pin $clock_pins {
  lappend slews [list [typical_slew $pin] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach item $slews {
  if {[lindex $item 0] > $clock_slew_limit} {
    incr over
  }
}
puts $summary ""
puts $summary [format "clock pin slew at typical: worst %.1f ps (%s), %d of %d pins above %.0f ps" \
  [lindex $slews 0 0] [lindex $slews 0 1] $over [llength $slews] $clock_slew_limit]
close $summary
