# clock tree
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M6
set clock_cluster_size 20
set clock_cluster_diameter 10
# A margin of 40 ps on placement wires put 11,194 endpoints under repair and
# ran out of buffers at 15,278 (run r28), so hold is left to an ECO on the
# routed database.
set hold_margin 10
# Each hold buffer reroutes its nets when repair times routed wires, and on
# the top's grid hold repair did not finish its first pass in 35 minutes, so
# the top's repairs after global routing time wires from placement. Slew and
# setup are then repaired once more on the routes: in a trial on the global
# routes of run r27, that took setup from -139.4 to -67.7 ps and its total
# from -17.5 to -0.3 ns in 4 minutes on 4 threads.
set repair_parasitics placement
set routed_repair 1

# Hold is repaired on the global routes only. The repair on placement wires
# put 5,336 hold buffers in for -63.4 ps, which read -291.1 ps of hold and
# -435.2 ps of setup once routed, and the stage ended at -488.1 ps of setup
# (run r34). Without it the same tree read -71.2 ps of hold on the routes and
# the stage ended at -146.6 ps of setup and +9.4 ps of hold at FF (r34j).
set placement_hold_repair 0

# Hold is left to the ECO, which starts from the global routes, loads the
# slow corner beside the fast one and leaves the data inputs' paths alone.
# Repaired here at the fast corner alone, hold took r38's setup on its global
# routes from -59.2 to -132.3 ps.
set routed_hold_repair 0
set shift_sdc constraints/vps_top_shift.sdc
set repair_scan_flops {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}

# routing
# The spine's vertical layers carry the record slots, so M3, M5 and M7 keep
# the platform's quarter, while M2 gives up half its tracks to pin access.
set layer_adjustments {M2 0.50 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
# The router drops the clock nets' spacing rule only after its last pass. A
# few overflows are left to the detailed router: after hold repair, run r25
# ended with 59 on one gcell of no vertical capacity beside the north SRAMs.
set congestion_iterations 30
set route_overflow -allow_congestion
# The router's ninth pass, on its stubborn areas, took more than the
# machine's 47 GB at eight threads (run r25), while eight passes peaked at
# 32 GB and left 30 violations.
set route_end_iteration 8
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
