Top ECO with late leaves moved r41
==================================

Run r41 repeats the second ECO round of r40 on r40's first detailed route
(``eco_route1.odb``, the flow's ``eco_global.odb``) with three changes of
commit 3062578, and routes the top again:

* the clock pass moves the leaf buffer of late port registers onto an
  earlier net of the same tree within 40 um, the registers behind an input
  aiming 15 ps before the mean,
* the hold pass takes out the input paths' hold buffers of the earlier round
  as well as its own, and pads the scan inputs as it pads the data inputs,
* the pads are SLVT BUFx2.

The cause it was aimed at is in r40's sign-off run: the skid buffer's
registers were clocked 43 to 46 ps after the mean at both SS and FF (its
clock arrivals), so the late capture, not a different scaling between the
corners, had cost the input's data its hold at FF. The passes, the route and
the checks ran with the flow's commands on 8 threads in a build folder of
their own, and final under make.

ECO on the detailed routes
--------------------------

The clock pass found r40's 97 late port registers (worst 63.9 ps), moved 45
leaf buffers and removed the 99 buffers that had fed them alone. The skid
buffer's count and write pointer stayed, since their paths from
``prim_valid`` had under 10 ps of setup. On its own timing the moved leaves
then stood up to 61.9 ps early, and its delay buffers took them back
within 29.8 ps:

.. code-block:: none

   eco: 97 port registers beyond 45.5 ps (0 early, 97 late), worst 63.9 ps, extracted routes
   eco: leaf clkbuf_leaf_10_clk 63.5 ps late, now on clock_delay_1_17_0_net at 31.4 um, 68.7 ps earlier by estimate
   eco: 45 leaf buffers of late port registers on earlier nets, 99 buffers that fed them alone removed
   eco: 18 port registers beyond 45.5 ps (18 early, 0 late), worst 61.9 ps, new nets on Steiner trees
   eco: clock round 5, 4 delay buffers, 0 port registers beyond 45.5 ps (0 early, 0 late), worst 29.8 ps, new nets on Steiner trees

The setup pass took setup from -86.7 ps to -38.7 ps (3 endpoints). The hold
pass took 1,384 hold buffers out behind the inputs and padded 357 of 390
input paths with 1,540 buffers (176 stopped by setup, the limit or a
register's path), taking hold at FF from -91.9 ps (1,157 endpoints) to
-32.1 ps (167 endpoints, TNS -2.5 ns) with setup at -41.6 ps, against
r40's -54.2 ps and -10.1 ps at the same point.

The route of every net took 4,852 s at 35.3 GB in 8 passes (21,071,
4,560, 3,373, 165, 12, 1, 1 and 0 violations). The ECO's extraction:

.. code-block:: none

   eco result, slow corner, functional mode
   worst setup    -43.9 ps  total    -671.9 ps     57 endpoints failing
   worst hold     -37.7 ps  total    -533.0 ps     24 endpoints failing
   eco result, fast corner, functional mode
   worst hold     -47.9 ps  total   -4109.7 ps    259 endpoints failing

Sign-off run
------------

The sign-off command's whole run (``build/signoff/vps_top``, ``--record``,
2,063 s on 10 jobs at 20.1 GB):

.. code-block:: none

   figures: ... cell_area_um2=9417 wire_length_um=2.0593e+06 power_mw=290.47
   period_ns=0.909 setup_slack_ns=-0.043864 hold_slack_ns=-0.047851 ...
   SIGNOFF OPEN vps_top (not signed off): 27 passed; open: slack, clocks;
   not applicable: frozen, antenna, rebuilt, faults, record
   fail setup/func/SS: -0.043864 ns (at least 0), g_row[0].u_row.emit1_q[1]$_SDFF_PN0_/QN to north_slot1[55]$_DFF_P_/D;
        57 of 22397 endpoints miss, by 0.6718 ns in all
   fail hold/func/SS: -0.037685 ns (at least 0), prim_tag[13] to u_input.u_skid.storage[1][17]$_DFFE_PP_/D;
        24 of 22391 endpoints miss, by 0.533 ns in all
   fail hold/func/FF: -0.047851 ns (at least 0), prim_tag[13] to u_input.u_skid.storage[1][17]$_DFFE_PP_/D;
        259 of 22391 endpoints miss, by 4.11 ns in all
   fail port_skew/func/SS/clk: 0.059623 ns (at most 0.04545), rec_data1[335]$_DFF_P_/CLK at 0.7228,
        mean 0.6632; 3 of 1288 port registers over
   fail slew/func/TT: 64.778 ps (at most 60), rec_data1[276]$_DFF_P_/CLK; 1 of 8979 pins over

============================ =============================== ===============================
Class                        r40                             r41
============================ =============================== ===============================
Clock insertion, SS          554.4 / 669.0 / 740.6 ps        554.6 / 663.2 / 722.8 ps
(earliest, mean, latest)
Setup, SS                    -56.4 ps, 76 endpoints,         -43.9 ps, 57 endpoints,
                             TNS -0.85 ns                    TNS -0.67 ns
Hold, SS / TT / FF           -11.1 / -33.8 / -49.3 ps        -37.7 / -43.7 / -47.9 ps
Hold endpoints at FF         179, TNS -5.8 ns                259, TNS -4.1 ns
Port registers beyond        73 at SS, 67 at TT and FF       3 at SS, TT and FF
45.5 ps
Clock-pin slew at TT         none over 60 ps                 1 pin, 64.8 ps
Static IR drop               1.15% VDD, 1.10% VSS            1.15% VDD, 1.09% VSS
Data slew, routing, DRC, LVS pass                            pass
Cell area                    9,375.3 um2                     9,417.0 um2
Power                        291.9 mW                        290.5 mW
============================ =============================== ===============================

The port registers beyond the bound fell from 73 to 3, and the input
registers' leaves, from 16 ps early to 46 ps late in r40, stood from 33 ps
early to 11 ps late at SS (the mean of each leaf's port registers, read on
the final layout with its SPEF). The scan inputs' paths are gone from the
worst setup paths, and the worst is now the north merge chain
(``emit1_q`` of row 0 into ``north_slot1[55]``). Hold did not follow. The
worst path at FF, ``prim_tag[13]`` into the skid buffer, has no pad: its
register is clocked at the mean, and the data needs about 25 ps more at FF
than its port buffer and OA21 give, while its setup at SS has room for it.

Cause: the clock pass moved the leaves in the session that then repaired
and timed them, and read its input's extraction back over the estimate. A
net that had gained a load kept its extracted wire there, which did not
reach the new load, so the moved leaves read up to 62 ps before the mean,
and the hold pass, with their registers that early, saw no hold to pad on
their data. Routed, the same leaves stood within 21 ps of the mean. The
fix (the commit after this record) leaves every net that the session has
changed out of the extraction that it reads back, so that the estimator
times it on a Steiner tree, and prices changed clock nets on M5, where the
router puts most of the tree's vertical wire. On r40's first route the same
clock pass then gives the moved skid buffer's registers 29 to 36 ps before
the mean, against 56 to 62 ps, and 38 late port registers (worst 75.1 ps),
on the nets that clock output registers and took moved leaves. With those
nets closed to moved leaves (below) it gives none beyond the bound, worst
36.0 ps. The hold pass after the first of these two clock passes read hold
at FF -51.3 ps on 328 endpoints, near what r41's route gave (-47.9 ps on
259), where r41's own hold pass had read -32.1 ps on 167. That first run was
stopped before its route; the second is run r42 below.

The one clock-pin slew over the limit is at ``rec_data1[276]``, which
``clknet_3_4__leaf`` of the output stage's second gated clock drives
directly: four of the moved leaves took their input from that net. The
pass now leaves a net that clocks registers itself alone.

The hold that remains at FF is not all the clock's: on r41's final layout
the skid buffer's leaves on the lines down the spine (``clkbuf_leaf_14``,
``_15``, ``_10``, ``_224``) read 10 to 15 ps later against the mean at FF
than at SS, so a path that meets hold at FF with pads loses that much more
setup at SS than one on a leaf that scales with the mean.

Own checks
----------

On r41's layout ``make check-scan-top`` passes 65 of 65 chains, ``make
check-record-depth`` 3 cycles at most, ``make check-slvt`` 1.09% over both
levels (the SLVT pads), and the top's hand-off views (``make handoff-top``,
run r41) pass ``make check-views``: 1,265 port paths for setup and 1,264 for
hold at each corner, none more than 5 ps from the block's own timing.

Both levels linked flat (``make check-flat-timing``, after the sign-off
run, 1,223 s at 12.6 GB) read, with every driver annotated:

.. code-block:: none

   flat timing: func  slow setup    -75.8 ps  hold      5.0 ps  unannotated 0  FAIL
       worst setup prim_valid -> u_input.skid_count[0]$_SDFF_PN0_/D
   flat timing: func  fast setup     67.6 ps  hold    -34.0 ps  unannotated 0  FAIL
       worst hold prim_tag[13] -> u_input.u_skid.storage[1][17]$_DFFE_PP_/D
   flat timing: shift slow setup   4491.0 ps  hold     -1.9 ps  unannotated 0  FAIL
   flat timing: shift fast setup   4675.7 ps  hold    -37.3 ps  unannotated 0  FAIL

against r40's -100.2 ps setup at SS and -38.2 ps hold at FF in func. The
flat run's worst setup is an input path that the block's own run reads at
-27.7 ps: flat, the input delays count from a register of tile 1's record
queue, the register nearest the mean of every register of both levels,
whose clock arrives at 757.6 ps at SS against about 700 ps for the block's
reference, since the tiles' registers sit behind their own trees and the
top's sign-off leaves the tiles out of its mean. That is the difference of
about 44 ps between the two runs' worst setup noted in r40.

Run r42, the read-back fixed
----------------------------

With commit b5b59e4 (changed nets left out of the read-back extraction,
changed clock nets priced on M5, no moved leaf on a net that clocks
registers) the same second round ran again on r40's first route, the clock
pass on 4 threads and the rest on 8. The clock pass moved 45 leaves, the
output stage's onto ``clock_split_8_net`` instead of the gated net that
clocks registers, and left no port register beyond the bound (worst
36.0 ps on its estimate). The hold pass read -51.3 ps at FF on 328
endpoints, with setup at -46.6 ps. The route took 4,562 s at 34.0 GB (20,313,
4,744, 3,170, 177, 2 and 0 violations), and the ECO's extraction reads:

.. code-block:: none

   eco result, slow corner, functional mode
   worst setup    -49.2 ps  total    -567.8 ps     48 endpoints failing
   worst hold     -16.2 ps  total    -218.8 ps     22 endpoints failing
   max slew violations 14, max capacitance 0
   eco result, fast corner, functional mode
   worst hold     -43.7 ps  total   -3521.3 ps    258 endpoints failing
   max slew violations 13, max capacitance 0

Against r41 on the same extraction, hold improves at FF (-47.9 to
-43.7 ps) and at SS (-37.7 to -16.2 ps), setup falls from -43.9 to
-49.2 ps, and the B1 pins of 14 neighbouring cells (``_54482_`` to
``_54564_``) read up to 325.9 ps of slew against 320 ps, where r41 had
none; their cause was not traced. The worst hold is still the skid buffer's data. r42 had no
sign-off run before this record. Its hold pass's estimate (-51.3 ps) came
within 8 ps of its routed figure, where r41's had been 16 ps off, so the
read-back fix does what it was meant to, while the window at FF stays.

Tile ECO on its global routes (trial t42)
-----------------------------------------

The tile's ECO passes had been run on its global routes in r40's session
(setup -10.1 to +13.7 ps at SS, hold +7.9 to +15.0 ps at FF on Steiner
trees, passes at 4 threads), to spare the tile its first detailed route.
Its route of every net from new guides took 1,823 s on 8 threads at
16.6 GB (10,333, 1,362, 892, 5 and 0 violations), and the ECO's extraction
reads:

.. code-block:: none

   eco result, slow corner, functional mode
   worst setup    -20.7 ps  total     -28.2 ps      3 endpoints failing
   eco result, fast corner, functional mode
   worst hold       3.3 ps  total       0.0 ps      0 endpoints failing

against +3.7 ps and +10.1 ps for the flow's tile (r33, ECO from the detailed
routes). The global routes' estimate was 34 ps optimistic on setup here, and
74 ps on the top in r40, so the tile's ECO keeps starting from its detailed
routes and a whole ``make signoff`` keeps its estimate of about 6.3 hours.
The trial's layout was not finished or signed off.

Not run: the tile was not rebuilt (r36, as r33), and ``make
check-floorplan-top`` was not run again (floorplan unchanged).
