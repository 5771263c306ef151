Top grid and tile clocks r27
============================

Run r27 is a probe of two changes to the top, taken through global routing
only and built on 4 threads while r26 was detailed-routed on 8, so a build on
8 threads must repeat it. Both changes follow from r26 and r25.

Rail via stacks
---------------

The last router violations of r25 sat on the M3 landings of the via stacks
that join the M1 and M2 rails to the M7 straps. Each stack took seven cuts a
level under the 0.544 um strap, so its M3 landing was 0.50 um wide on a
vertical layer, and under each VDD and VSS strap pair such landings stood at
every rail, closing about 30 M3 tracks in every 10.8 um::

    VDD: via VIA34_1_7_78_78 box 112614 17533 113122 17567
    violation type: Short  srcs: net:VDD net:net42949  bbox = (113.0400, 17.5330) - (113.0580, 17.5670) on Layer M3

The stack now takes two cuts a level (``add_pdn_connect -max_columns``). The
global router's M3 and M5 capacity rose by 6.4% and 6.2%:

===== ============= =============
Layer r26 resource  r27 resource
===== ============= =============
M3    3,014,097     3,208,261
M5    2,259,258     2,398,558
===== ============= =============

Fewer cuts raise the resistance from the rails to M7, which the top's IR-drop
analysis must judge once r27 is routed. Whether the violations go away is
only known after detailed routing.

Tile clock pins
---------------

In r26 each tile's clock pin was driven over up to 60 um of tree wire, the
length up to which the tree's repair leaves a clock net unbuffered, and the
pins saw 77 to 100 ps of slew at typical. A buffer beside each pin, added to
r26's tree in a scratch session, brought them to 17.5 ps. The tree stage now
places a BUFx12 at the tile's edge next to its clock pin before the tree is
built, and that buffer's input takes the tile's place in the balancing
passes, with its own delay added to the tile's insertion delay.

Results
-------

===== ============ ========== ========== ========== ================ ===================
Run   Stage        Setup (ps) TNS (ns)   Hold (ps)  Port registers   Clock pins over
                                                    beyond 45.5 ps   60 ps (typical)
===== ============ ========== ========== ========== ================ ===================
r26   clock tree   -43.8      -2.7       -48.1      9 (70.6 ps)      14
r27   clock tree   -26.9      -0.15      -68.6      7 (71.1 ps)      0
r26   global route -118.3     -16.2      -54.9      not measured     not measured
r27   global route -249.0     -22.6      -50.6      not measured     not measured
===== ============ ========== ========== ========== ================ ===================

The tree stage's figures are on placement wires, those of global routing on
routed estimates (hold at the fast corner). Both global routes ended without
overflow.

The worst path of r27 at global routing runs from ``clip_start`` through a
BUFx2 that placement repair put on a long net, which takes 598.9 ps on the
routed estimate, with 1,239 ps of slew at its input::

    598.9 1861.5 ^ place34617/Y (BUFx2_ASAP7_75t_L)
    place34617/A                          320.00 1239.01 -919.01 (VIOLATED)

The top's repairs after global routing time placement wires (see r25), so
they did not see that net. r26 shows the same kind of miss at a smaller
scale, with 28 slew violations on routed estimates, up to 547 ps on
``clip_overflow_mask``. The top needs slew and setup repair on the routed
wires, in an ECO stage on the routed database, before its timing can be
judged.
