Top ECO on the global routes r40
================================

Run r40 builds the top again from r36's placement (r38's ``place.odb``, with
r36's tile views). It was meant to route the top in detail only once: its
ECO started from the global routes, each pass timing the global routes of
its input, made afresh in the session that extracts, and the ECO's route of
every net from new guides was to be the top's only detailed route. Routed
once, setup read -100.7 ps at SS where the global routes had given
-26.5 ps, so the ECO ran a second round on the detailed routes and routed
the top again, which the flow now does. Three more changes came with it
(commits d9bb178, 4bc76ee and 5bc5921):

* the global route stage leaves hold to the ECO, whose hold pass loads the
  slow corner beside the fast one,
* a tap's new branch buffers stand apart along their branches' paths,
* the hold pass takes out an input-cone hold buffer that a register's path
  also passes when the setup through it is under 10 ps, and pads each input
  path that still misses hold at its own load pin while its setup allows.

The tree, global route and the ECO's clock and setup passes ran under
``make final-top`` at commit d9bb178, on 8 threads in a build folder of their
own. The first hold pass (at 4bc76ee) kept hold buffers on the skid
buffer's write enable (below), and its route was stopped after 6 minutes.
The hold pass, the route and the checks then ran with the same commands as
make at commit 5bc5921, whose clock and setup passes are the same code, and
final ran under make with the ECO's database taken as made.

Tree and global route
---------------------

The tree stage took 731 s. Against r38's tree on the same placement, at SS
on estimated wires:

=============================== ============================ ============================
Figure                          r38                          r40
=============================== ============================ ============================
Mean insertion, registers       603.2 ps, 503.1 to 667.1     608.1 ps, 515.3 to 653.6
Port registers beyond 45.5 ps   89                           2
Delay buffers of the trims      183                          385
Most SLVT BUFx12f and BUFx16f   32                           22
of taps and lines in 16 um
Setup, hold after the stage     -44.6 ps, -26.9 ps (FF)      -70.2 ps, -19.7 ps (FF)
=============================== ============================ ============================

Spread along their paths, the tap buffers drive longer wires from their
taps, so the trims added twice the delay buffers to meet the mean. Global
routing took 338 s. Without the hold repair at the fast corner alone, setup
on the global routes after the stage's own repairs is -30.1 ps at SS
(r38: -132.3 ps), and hold at FF is -43.0 ps, left to the ECO.

ECO on the global routes
------------------------

Each extracting session runs pin access and the global router again and
writes the routes' parasitics (172 to 181 s on 8 threads). On the global
routes the clock pass brought the 18 early port registers within the bound
with its delay buffers and found 97 late:

.. code-block:: none

   eco: 115 port registers beyond 45.5 ps (18 early, 97 late), worst 80.7 ps, extracted routes
   eco: clock round 5, 10 delay buffers, 97 port registers beyond 45.5 ps (0 early, 97 late), worst 80.5 ps

All 97 are output registers (``rec_data0`` and ``rec_data1``) on the leaves
of the output stage's two gated clocks. The lines that feed those gates run
down the spine on M5, where each 90 um stage took 43 to 47 ps on the global
routes against 35 ps on the tree's estimate on M6; the plan's section Clocks
gives the trials that followed.

The setup pass took setup from -27.8 ps (14 endpoints) to -19.8 ps (3
endpoints). The first hold pass (the repair reported 5,611 and 8 hold
buffers) left setup at -74.9 ps on 36 endpoints. On placement wires the worst path was
``prim_valid`` into ``u_input.skid_count[0]`` through two of the new hold
buffers behind a NAND2 of ``prim_valid`` and a register, which the removal
had kept because a register's path also passes them. Commit 5bc5921 takes
such a buffer out when the setup through it is under 10 ps:

.. code-block:: none

   eco: 652 hold buffers behind the inputs prim_* clip_ready reissue_* rec_credit* taken out again
   eco: 285 input paths under the hold margin, 121 padded with 184 buffers, 176 stopped by setup, ...
   after the hold repair, fast corner, changed nets on Steiner trees
   worst setup    -26.5 ps  total    -122.5 ps      9 endpoints failing
   worst hold     -49.5 ps  total   -4891.0 ps    174 endpoints failing

First route and the second round
---------------------------------

The route of every net took 4,496 s at 35.1 GB in 7 passes (21,213, 4,612,
3,224, 154, 7, 4 and 0 violations). The ECO's own extraction of it:

.. code-block:: none

   eco result, slow corner, functional mode
   worst setup   -100.7 ps  total   -5103.1 ps    242 endpoints failing
   worst hold     -26.6 ps  total   -1427.0 ps    104 endpoints failing
   max slew violations 8, max capacitance 0
   eco result, fast corner, functional mode
   worst hold     -75.2 ps  total  -10399.8 ps    653 endpoints failing

The worst setup path runs from tile 1's record output through the north
merge chain into ``north_slot0[45]``, whose AO221x1 stages took 100 to
159 ps on the routed wires. The lines down the spine took 48 to 60 ps a
stage there, against 43 to 47 ps on the global routes. On r38's top the
global routes had read within 10 ps of the detailed routes (-132.3 against
-122.9 ps). Here the passes had also timed every net that they changed,
those of 5,588 new hold buffers among them (counted in the databases before
and after the hold pass), on Steiner trees, which is the
likely cause of the larger gap; it was not traced further.

The second round ran the same passes on the detailed routes, now extracted
(46 s a session). The clock pass found 97 port registers late, worst
63.9 ps, and none early. The setup pass took setup from -100.7 ps to
-20.6 ps on 3 endpoints (Steiner trees for the changed nets). The hold
pass added 2,995 hold buffers, after taking 771 of its own out again behind
the inputs, and padded 229 of 332 input paths with 403 buffers. (The
repair's own message counts 115 and 10 hold buffers; the figures here are
counted in the databases before and after the pass.)

The second route of every net took 4,596 s at 34.6 GB in 8 passes (21,746,
4,602, 3,263, 218, 20, 1, 1 and 0 violations). The ECO's own extraction of
it, against r39's:

.. code-block:: none

   eco result, slow corner, functional mode
   worst setup    -56.4 ps  total    -846.8 ps     76 endpoints failing
   worst hold     -11.1 ps  total     -66.7 ps     21 endpoints failing
   max slew violations 0, max capacitance 0
   eco result, fast corner, functional mode
   worst hold     -49.3 ps  total   -5805.1 ps    179 endpoints failing

The two worst setup paths at SS run from scan inputs into flops' scan
inputs, paths that the sign-off run leaves out in ``func``; the worst of the
others is tile 1's record output into ``north_slot0[235]`` (-39.4 ps). The
worst hold at FF is the input's window (``prim_x`` into the skid buffer).
Final took 98 s and the GDS 14 s.

Sign-off run
------------

The sign-off command's whole run (``build/signoff/vps_top``, with
``--record``, about 35 minutes on 10 jobs) gives:

.. code-block:: none

   figures: ... cell_area_um2=9375.3 wire_length_um=2.067e+06 power_mw=291.87
   period_ns=0.909 setup_slack_ns=-0.05644 hold_slack_ns=-0.049338 ...
   SIGNOFF FAIL vps_top (not signed off): 26 passed; failed: ir; open: slack, clocks;
   not applicable: frozen, antenna, rebuilt, faults, record
   fail setup/func/SS: -0.05644 ns (at least 0), scan_in[56] to u_input.write_y[19]$_DFF_P_/SI;
        76 of 22397 endpoints miss, by 0.8468 ns in all
   fail hold/func/SS: -0.011119 ns (at least 0), prim_valid to u_input.counted_transfer_q$_SDFF_PN0_/D;
        21 of 22391 endpoints miss
   fail hold/func/TT: -0.033753 ns (at least 0), prim_x[22] to u_input.u_skid.storage[0][74]$_DFFE_PP_/D;
        165 of 22391 endpoints miss
   fail hold/func/FF: -0.049338 ns (at least 0), prim_x[22] to u_input.u_skid.storage[0][74]$_DFFE_PP_/D;
        179 of 22391 endpoints miss, by 5.805 ns in all
   fail port_skew/func/SS/clk: 0.056948 ns (at most 0.04545), rec_data1[349]$_DFF_P_/CLK at 0.7259,
        mean 0.669; 73 of 1288 port registers over
   FAIL  ir           2 of 3 items passed
        fail pending/*: nothing fails under the pending row vps_top:ir: remove the row

The static drop now passes (VDD 1.15%, 8.06 mV, in the north band; VSS
1.10%), so its pending row is removed, and the clock-pin slew passes. Shift
reads the same hold as func. Against r39:

============================ =============================== ===============================
Class                        r39                             r40
============================ =============================== ===============================
Clock insertion, SS          548.6 / 663.6 / 752.8 ps        554.4 / 669.0 / 740.6 ps
(earliest, mean, latest)
Setup, SS                    -46.3 ps, 98 endpoints,         -56.4 ps, 76 endpoints,
                             TNS -1.3 ns                     TNS -0.85 ns
Hold, SS / TT / FF           -37.9 / -44.2 / -65.9 ps        -11.1 / -33.8 / -49.3 ps
Port registers beyond        67 at SS, 74 at FF              73 at SS, 67 at FF
45.5 ps
Clock-pin slew at TT         141 pins, worst 240.5 ps        none over 60 ps
Static IR drop               2.49% VDD, 2.33% VSS            1.15% VDD, 1.10% VSS
Data slew, routing, DRC, LVS pass                            pass
Cell area                    9,103.2 um2                     9,375.3 um2
Power                        289.5 mW                        291.9 mW
============================ =============================== ===============================

The worst setup is now a scan input's path into a flop's scan input:
``scan_in[56]`` passes 11 hold buffers of the shift-mode repair before and
after its port buffer on its way to ``u_input.write_y[19]``, and in func its
budget is half the main clock. The worst path between registers is the north
merge chain's (-39.4 ps on the ECO's extraction). Hold at SS fell from
-37.9 to -11.1 ps and at FF from -65.9 to -49.3 ps, the output stage's hold
buffers now kept and the input paths padded where their setup allowed. What
is left at FF is the input's window on the skid buffer's data. The port
registers beyond are the output registers on the lines down the spine
(above), now up to 56.9 ps late (r39: 89.2 ps).

Run time
--------

On 8 threads, with other trials beside it at times:

=========================================== ==========
Step                                        Wall time
=========================================== ==========
Clock tree                                  731 s
Global route with its setup repair          338 s
ECO on the global routes (three passes)     1,168 s
First detailed route                        4,496 s
ECO on the detailed routes (three passes)   956 s
Second detailed route                       4,596 s
Checks, final and GDS                       300 s
=========================================== ==========

From the tree to the GDS that is 12,585 s (3.5 hours), against about
4.4 hours in r38 and r39, and synthesis, floorplan, grid and placement add
742 s. With the tile's 1.7 hours and about an hour for the sign-off run
and flat timing, a whole ``make signoff`` would take about 6.3 hours, still
over the 6 hours aimed at. The tile's ECO passes were also run on its
global routes (setup -10.1 to +13.7 ps at SS, hold +7.9 to +15.0 ps at FF on
Steiner trees, with a global route in each extracting session of 305 s on
4 threads); its route and sign-off were not run, so the tile's ECO still
starts from its detailed routes.

Own checks
----------

On r40's finished layout ``make check-scan-top`` passes 65 of 65 chains,
``make check-record-depth`` 3 cycles at most, and ``make check-slvt`` 0.95%
over both levels. The top's hand-off views were built from r40 (``make
handoff-top``, manifest run r40; the tile's views are r37's, the tile as
r33), and ``make check-views`` passes: 1,265 port paths for setup and 1,264
for hold at each corner, none more than 5 ps from the block's own timing.

Both levels linked flat (``make check-flat-timing``, after the sign-off run)
read, with every driver annotated:

.. code-block:: none

   flat timing: func  slow setup   -100.2 ps  hold     27.0 ps  unannotated 0  FAIL
       worst setup scan_in[56] -> u_input.write_y[19]$_DFF_P_/SI
   flat timing: func  fast setup     91.3 ps  hold    -38.2 ps  unannotated 0  FAIL
       worst hold prim_x[22] -> u_input.u_skid.storage[0][74]$_DFFE_PP_/D
   flat timing: shift slow setup   4458.3 ps  hold     20.4 ps  unannotated 0  pass
   flat timing: shift fast setup   4669.7 ps  hold    -41.0 ps  unannotated 0  FAIL

Setup in func is the sign-off run's worst path, 43.8 ps worse here; the
flat run's reference register and mean take the tiles' own registers in,
which the top's run sees only through the tile's views, and that
difference was not traced further. Hold at FF is the input's window in
both modes (r39: -65.9 ps in func, -42.0 ps in shift).

What was not run
----------------

* The hold pass of the first round, the routes and the checks ran by the
  same commands as ``make eco-top`` but outside make, at commit 5bc5921, and
  final ran under make with the ECO's database taken as made. The make
  recipe of the two rounds (commit 699b192) was written after the run and
  names the first round's files ``eco_global_*``; it has not run whole.
* The tile was not rebuilt; its views and layout are r36's (as r33).
* ``make check-floorplan-top`` was not run again, since the floorplan is
  r36's.
* The hand-off manifest names commit 699b192 with the run record and the
  picture uncommitted (``-dirty``).
