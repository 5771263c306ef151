source [file dirname [info script]]/common.tcl

set tile_views $::env(TILE_VIEW_DIR)
read_physical
read_lef $tile_views/vps_tile.lef
read_views slow
read_liberty $tile_views/vps_tile_slow.lib
read_verilog $out_dir/synth.v
link_design $top_module

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# As in the tile: SDFHx1 to x3 keep the pins of DFFHQNx1 to x3 and add SE and
# SI, the enable goes to scan_en, and SI waits for stitching after global
# placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped"

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match SDFH* $name] || [string match ICG* $name]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      lappend plain "[$inst getName] ($name)"
    }
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

# outline
# All arithmetic is in database units, so that every edge lands exactly on
# its grid.
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc units {value} {
  return [expr {round($value * $::dbu)}]
}
proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

set tile_master [$db findMaster vps_tile]
set sram_master [$db findMaster fakeram7_128x64]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set margin [units $core_margin]
set grid [units $tile_grid]
set spine_low [expr {$margin + $tile_width}]
set spine_high [expr {$spine_low + [snap_up [units $spine_width] $site_width]}]
set core_right [expr {$spine_high + $tile_width}]
set die_width [expr {$core_right + $margin}]

set tile_pitch [snap_up $tile_height $grid]
set channel [expr {$tile_pitch - $tile_height}]
if {$channel > [units $channel_limit]} {
  error [format "channel of %.3f um is over %.1f um" [microns $channel] $channel_limit]
}
set south_row_y [snap_up [expr {$margin + [units $south_band_height]}] $grid]
set tiles_top [expr {$south_row_y + ($tile_rows - 1) * $tile_pitch + $tile_height}]
set core_top [snap_up [expr {$tiles_top + [units $sram_band_height]}] [units $macro_grid]]
if {($core_top - $margin) % $row_height} {
  error "core height is not a whole number of rows"
}
set die_height [expr {$core_top + $margin}]

puts [format "die %.3f x %.3f um, south band %.3f um, channels %.3f um, north band %.3f um, spine %.3f um" \
  [microns $die_width] [microns $die_height] [microns [expr {$south_row_y - $margin}]] [microns $channel] \
  [microns [expr {$core_top - $tiles_top}]] [microns [expr {$spine_high - $spine_low}]]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] [microns $core_right] [microns $core_top]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# tiles
# Tile v sits in row v/2, counted from the north. Even tiles face the spine
# from the west as drawn, odd ones are mirrored to face it from the east.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vps_tile"} {
    if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> viewport]} {
      error "tile [$inst getName] has no viewport index"
    }
    dict set tiles $viewport $inst
  }
}
if {[dict size $tiles] != 2 * $tile_rows} {
  error "found [dict size $tiles] tiles, expected [expr {2 * $tile_rows}]"
}
dict for {viewport inst} $tiles {
  set row [expr {$viewport / 2}]
  set column [expr {$viewport % 2}]
  set x [expr {$column ? $spine_high : $margin}]
  set y [expr {$south_row_y + ($tile_rows - 1 - $row) * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation [lindex $tile_column_orients $column]
}

# SRAMs
# Two stack against the west side of the spine, mirrored so that their pins
# face east, and the third sits against the east side as drawn, pins west.
# Every one is flush with the north edge or with its neighbour above it.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    set inst
  }]]
if {[llength $srams] != 3} {
  error "found [llength $srams] SRAMs, expected 3"
}
set east_x [expr {$spine_high - $sram_width}]
set east_x [expr {$east_x - ($east_x - $margin) % $site_width}]
set spots [list \
  [list $spine_low [expr {$core_top - $sram_height}] MY] \
  [list $spine_low [expr {$core_top - 2 * $sram_height}] MY] \
  [list $east_x [expr {$core_top - $sram_height}] R0]]
foreach inst $srams spot $spots {
  lassign $spot x y orient
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orient
}

foreach inst [concat [dict values $tiles] $srams] {
  set box [$inst getBBox]
  puts [format "%-40s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
  }
}

# taps, by the platform rule
# The halo in y is half a channel, so the channels keep no rows.
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_$primary_vt
set ::env(MACRO_ROWS_HALO_X) [lindex $macro_halo 0]
set ::env(MACRO_ROWS_HALO_Y) [lindex $macro_halo 1]
source $platform_dir/openRoad/tapcell.tcl

# pins
# Each run of pins is spread evenly over a stretch of its edge, in order,
# neighbours alternating between the two layers, each pin on a track.
set tech [$db getTech]
proc place_pin_run {names edge low high} {
  global tech block vertical_pin_layers horizontal_pin_layers die_width die_height
  set layers [expr {$edge in {top bottom} ? $vertical_pin_layers : $horizontal_pin_layers}]
  set step [expr {double($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge in {top bottom} ? [$grid getGridX] : [$grid getGridY]}]
    set want [expr {$low + ($index + 0.5) * $step}]
    set best {}
    foreach track $tracks {
      if {$best eq {} || abs($track - $want) < abs($best - $want)} {
        set best $track
      }
    }
    set width [$layer getWidth]
    set length [expr {max([units 0.2], 2 * [$layer getArea] * $::dbu * $::dbu / $width)}]
    set length [expr {int(ceil($length / 2.0)) * 2}]
    switch $edge {
      top {set location [list $best [expr {$die_height - $length / 2}]]; set size [list $width $length]}
      bottom {set location [list $best [expr {$length / 2}]]; set size [list $width $length]}
      right {set location [list [expr {$die_width - $length / 2}] $best]; set size [list $length $width]}
    }
    place_pin -pin_name $name -layer $layer_name \
      -location [lmap value $location {microns $value}] \
      -pin_size [lmap value $size {microns $value}] -placed_status
    incr index
  }
}
proc pins_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# north edge: primitives to the west, clocks and test between the SRAMs, the
# bus slave to the east
set sram_gap_low [expr {$spine_low + $sram_width + [units 1.0]}]
set sram_gap_high [expr {$east_x - [units 1.0]}]
place_pin_run [pins_of {prim_*}] top [expr {$margin + [units 4.0]}] [expr {$spine_low - [units 6.0]}]
place_pin_run [pins_of {clk rst_n scan_en test_mode scan_in* scan_out*}] top $sram_gap_low $sram_gap_high
place_pin_run [pins_of {hclk hresetn ahb_*}] top [expr {$spine_high + [units 6.0]}] [expr {$core_right - [units 4.0]}]

# east edge, in the band only: no horizontal layer crosses a tile
place_pin_run [pins_of {clip_* reissue_*}] right [expr {$tiles_top + [units 4.0]}] [expr {$core_top - [units 1.0]}]

# south edge: slot 0 to the west, slot 1 to the east, valids and credits between
set middle [expr {$die_width / 2}]
set half [expr {[llength [pins_of {rec_data0*}]] * ($core_right - $margin) / 770}]
place_pin_run [pins_of {rec_data0*}] bottom $margin [expr {$margin + $half}]
place_pin_run [pins_of {rec_valid* rec_credit*}] bottom [expr {$margin + $half}] [expr {$core_right - $half}]
place_pin_run [pins_of {rec_data1*}] bottom [expr {$core_right - $half}] $core_right

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "pins without a place: [join [lrange $unplaced 0 9] {, }]"
}

# arbiter fence
# The arbiter with its order and status queues sits at the middle of the
# spine, between rows 3 and 4, so that the select loop to every row stays
# short. The global placer keeps every other cell out of a region, so the
# bands and the rows get none: their registers follow the tiles' pins, the
# SRAMs and the ports. Names are compared without the escapes that the
# netlist puts before brackets.
set halo_x [units [lindex $macro_halo 0]]
set middle_y [expr {$south_row_y + ($tile_rows / 2) * $tile_pitch - $channel / 2}]
set arbiter_half [units $arbiter_fence_height]
set region [odb::dbRegion_create $block arbiter]
odb::dbBox_create $region [expr {$spine_low + $halo_x}] [expr {$middle_y - $arbiter_half / 2}] \
  [expr {$spine_high - $halo_x}] [expr {$middle_y + $arbiter_half / 2}]
set group [odb::dbGroup_create $region arbiter]
set members 0
foreach inst [$block getInsts] {
  if {[string first u_arbiter. [string map {\\ {}} [$inst getName]]] == 0} {
    $group addInst $inst
    incr members
  }
}
puts [format "arbiter fence: %d cells in %.3f um of the spine, centred at y %.3f um" $members \
  $arbiter_fence_height [microns $middle_y]]

write_db $out_dir/floorplan.odb
