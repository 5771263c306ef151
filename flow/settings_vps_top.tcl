# synthesis
set top_module vps_top
set blackbox_modules {vps_tile fakeram7_128x64}
set macro_cells {fakeram7_128x64}
set clock_period 909
set primary_vt L
set map_vts {L R}
set repair_vts {L R SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*}

# floorplan
# The outline is built from the bottom up: south band, eight rows of tiles,
# north band, with the spine between the two tile columns.
set core_margin 1.08
set tile_column_orients {R0 MY}
set tile_rows 8

# The spine carries about 1,100 wires south at its busiest cut: both merged
# record slots (2 x 371), the cfg bus (194), the vertex bus (about 100), and the
# tokens, holds and grants. M3, M5 and M7 give 64 tracks a micron; with a
# tenth lost to straps and half kept for local wiring that is 28 a micron, or
# 40 um. Three SRAMs in two stacks with 13 um of pin room each need 60, which
# sets the width at 1,120 sites.
set spine_width 60.48

# Tiles sit on the rows (0.27), the M4 tracks (0.048) and the M6 tracks (0.064)
# at once, so their y is a multiple of 8.64. Nothing crosses a channel but the
# grid above M6, so each channel is the least gap that keeps the next tile on
# that grid.
set tile_grid 8.64
set channel_limit 10.0

# SRAMs sit on the rows and the M4 tracks, a grid of 2.16. The north band holds
# two SRAMs stacked from the north edge (43.2), one step of the grid between
# them, and two more below them for hold buffers and the cfg registers.
set macro_grid 2.16
set sram_band_height 49.68

# Stacked flush, the lower SRAM's blockage ran up to the upper one's first pin,
# 48 nm away, and the route of that pin broke the M4 spacing there (runs r26
# and r28). One grid step apart, the pins nearest the joint escape clear of it.
set sram_stack_gap 2.16

# The south band takes the fan-out of both record slots to 770 pins along the
# whole edge: about 300 wires cross each side of the spine's foot, 17 um of M4
# and M6 at half use.
set south_band_height 21.6

# The arbiter fence spans the spine and is as tall as its cells need at 25%
# utilization. Timing-driven placement adds about a sixth to the area, the
# global placer needs the region's density below that of the design, and at
# 35% global routing overflowed in the fence (run r16).
set arbiter_fence_utilization 0.25
# The hold registers' fence needs one row by area, and global placement
# diverged in a region that thin (GPL-0305, run r35), so a fence is at least
# a few of the placer's bins tall.
set fence_min_height 5.4

# Rows are cut this far from a macro. In y the halo is over half the channel
# of 7.29 um, so the channels keep no rows. At 3.24 um three rows were left in
# each channel, repair parked buffers there, and their nets to the south band
# had to cross a tile, which global routing could not do (run r22).
set macro_halo {2.16 3.78}

set aspect_limits {0.5 4.0}
set tap_distance 25
set tap_distance_limit 30
set min_routing_layer M2
set max_routing_layer M7
set clock_min_layer M4

# pins
set pin_sides {
  prim_* top ahb_* top clk top hclk top rst_n top hresetn top scan_* top test_mode top
  rec_* bottom clip_* right reissue_* right
}
set vertical_pin_layers {M5 M7}
set horizontal_pin_layers {M4 M6}

# power grid
set supply_pin_layer M9
set rail_layers {M1 M2}
set strap_layers {M7 M8 M9}
set strap_widths {0.544 1.6 1.6}
set strap_spacings {0.544 1.6 1.6}
set strap_pitches {10.8 21.6 21.6}
set strap_offsets {2.7 5.4 5.4}
set sram_strap_layers {M5 M6}
set sram_strap_widths {0.12 0.288}
set sram_strap_pitches {2.4 5.4}
set sram_strap_offsets {1.2 1.35}
# the deck wants 45 nm between V6 cuts and more between V8 cuts than pdngen gives
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
# A rail's stack up to M7 took seven cuts a level under each strap, and its
# M3 and M4 landings closed about 30 M3 tracks in every 10.8 um, where the
# last router violations of run r25 sat. Two cuts a level keep them narrow.
set rail_stack_columns 2
# the platform gives M8 and M9 no resistance; these are the extraction rules' values
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# placement
set place_density 0.45
set slvt_share_limit 0.32
set slew_margin 10

# scan: flops are shared out among the lanes in bins of this height, and the
# lockup latch holds the launching side through the low phase of its clock
set scan_bin_height 5.4
set scan_chain_limit 2500
set lockup_cell DLLx1_ASAP7_75t_R

# clock tree
# The platform prices clock wires at M1's resistance, while the tree runs on
# M4 and up. SLVT buffers on M6 take a repeated clock wire at 0.37 to 0.43 ps
# per micron at SS, against 0.6 to 0.7 for LVT on M5 (make clock-wire-table).
# Repair may size the scan flops up, which synthesis never uses.
set clock_wire_layer M6
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 10
set hold_margin 10
set clock_slew_limit 60
set clock_gate_strong ICGx4_ASAP7_75t_SL
set tile_clock_buffer BUFx12f_ASAP7_75t_SL
set repair_scan_flops {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}

# Each tile's clock pin hangs on the tree where the clock arrives early by the
# insertion delay that the tile's view gives its clk pin. A view written from
# the placed tile has no tree, and its clk pin carries the delay of the bare
# clock net (1,094 ps), so such a view counts as none; the routed tile's views
# have a tree. A tap is chosen with its wire to the tile priced at what the
# repaired wires took in a first tree, and the wire is then cut into buffered
# lengths. A branch moved farther than the express reach gets a line of
# BUFx12f of its own instead, priced at what such lines took in the trials of
# run r38, with stages short enough that the net repair leaves them alone.
set tile_view_has_tree 1
set clock_wire_delay 0.4
set clock_wire_length 100
set clock_express_reach 150.0
set clock_express_step 90.0
set clock_express_delay 0.38
set clock_express_buffer BUFx12f_ASAP7_75t_SL
