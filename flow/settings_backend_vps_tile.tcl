# clock tree
# LVT buffers, since the first Vt also gives the flops. Clusters of about 20
# sinks in 10 um keep each leaf within one buffer's reach on M5.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_cluster_size 20
set clock_cluster_diameter 10
set hold_margin 10
set repair_parasitics global_routing

# routing
# M2 carries most pin access and the rails' vias, so it gives up half its
# tracks to global routing. M4 to M6 hold the pins and the hold buffers of the
# ports along the east edge, which overflowed 7 cells at the platform's quarter
# while M5 and M6 were 10 to 13% used, so they keep more.
set layer_adjustments {M2 0.50 M3 0.30 M4 0.20 M5 0.10 M6 0.10}
set congestion_iterations 100
set route_overflow {}
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
