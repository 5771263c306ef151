Both levels rebuilt with test_mode free in shift r43
====================================================

Run r43 rebuilds both levels from an empty build folder under make on 8
threads, with the shift constraints of commit 3e734f9. Until then both
levels' shift SDCs held ``test_mode`` at 1. OpenSTA passes no rising edge
through a clock gate whose test enable is a constant 1, so in plain OpenSTA
every flop behind a gate had no clock in mode ``shift``. The constraints now
leave ``test_mode`` free, the flow's hold repairs and the hand-off lose the
lines that unset the case for them, and the flat timing check fails on a
flop without its active clock edge.

Scan flops with a clock in shift
--------------------------------

Counted with the flat timing check's test (the clock pin's arrival of the
edge that the flop takes) in OpenSTA at SS, on the tile's first detailed
route and on both levels linked flat at the top's clock tree of this run
(the tile's final netlist in every copy):

==================================== ================ ================
Netlist                              ``test_mode`` 1  ``test_mode`` free
==================================== ================ ================
tile, flops with a clock             718 of 6,670     6,670 of 6,670
tile, scan inputs with a hold check  205 of 6,670     6,670 of 6,670
flat, flops with a clock             14,248 of        115,574 of
                                     115,574          115,574
flat, scan inputs with a hold check  5,523 of         115,571 of
                                     115,571          115,571
==================================== ================ ================

The three edge-triggered cells without a scan input are the SRAMs.

The sign-off command's own timing runs are another matter. They read the
kit's sequential Liberty from a copy of their own (why that copy passes the
gated clock was not looked into), and the shift run of the tile with the constraints of commit 5fe7be0 (``--only timing``, out folder
of its own) gave a hold slack at every one of the 6,670 scan inputs, as the
run with the new constraints does. The tile's shift figures are the same in
both:

============== ============= =============
Shift, tile    Before        After
============== ============= =============
Hold at SS     +31.4 ps      +31.4 ps
Hold at TT     +20.8 ps      +20.8 ps
Hold at FF     +10.1 ps      +10.1 ps
Setup at SS    +4,333.6 ps   +4,333.6 ps
Endpoints with 13,746        13,776
a hold slack
============== ============= =============

The 30 more endpoints are the clock gates' test enables, now timed from the
``test_mode`` pin. The top's earlier shift figures (r41) came from the same
command and were not read again with the old constraints; the flat timing
check's shift figures of r41 timed only the flops on the free clock.

Tile
----

The tile took 6,112 s from synthesis to its views at 15.7 GB (route
2,025 s, the ECO's route about the same), and its ECO's own extraction gave
r33's figures exactly: setup +3.7 ps at SS, hold +10.1 ps at FF.
``make signoff``'s sign-off step of the tile (1,727 s on 4 jobs) ended
SIGNOFF FAIL on two checks:

.. code-block:: none

   FAIL  electrical   12 of 13 items passed, 405 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: test_mode
   FAIL  record       15 of 16 items passed, 0 s
           fail exceptions: 3, recorded as 4 (within 0.02)

Free in shift, ``test_mode`` is a port that switches, and in the tile it
reached the clock gates' test enables directly. The flow's port buffering
counted a clock gate as a register and passed the pin over; from commit
34cfc8b a clock gate counts as logic, and the tile's ECO was run again from
its first detailed route (the ECO's setup pass: ``port buffers: 4 added
(out_pop, scan_out[1], scan_out[3], test_mode)``). The record check compares
with the figures recorded by the last run with ``--record``, which counted
the case on ``test_mode`` as a fourth exception.

The tile's ECO again, its route and finish took 46 minutes. Its own
extraction reads setup +10.5 ps at SS and hold +12.4 ps at FF. The sign-off
command's whole run with ``--record`` (``build/signoff/vps_tile``, 4 jobs)
then passed:

.. code-block:: none

   figures: ... cell_area_um2=7101.6 wire_length_um=2.3738e+05 power_mw=14.649
   period_ns=0.909 setup_slack_ns=0.010502 hold_slack_ns=0.013118
   timed_endpoints=27522 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS vps_tile: 26 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults, record

Shift reads hold +33.2 ps at SS, +20.5 ps at TT and +13.1 ps at FF, and
setup +4,329.5 ps at SS. Static IR drop is 0.48% (3.39 mV), with no router
or DRC violation.

============================ ============== ==============
Tile                         r36 (as r33)   r43
============================ ============== ==============
Setup at SS                  +3.7 ps        +10.5 ps
Hold at FF                   +10.1 ps       +13.1 ps
Cell area                    7,101.5 um2    7,101.6 um2
Power                        14.7 mW        14.6 mW
Exceptions                   4              3
Verdict                      SIGNOFF PASS   SIGNOFF PASS
============================ ============== ==============

The tile's picture is ``runs/img/tile_route_r43.png``.

Top
---

The top's synthesis, floorplan, grid, placement, tree and global route
repeated r40's figures (tree: setup -70.2 ps at SS, hold -19.7 ps at FF;
global route: setup -30.1 ps, hold -43.0 ps at FF), with the global route
in 370 s. It was stopped in the ECO's first round when the tile's fix
changed the tile's views, and started again from global placement on the
new views.

On the new views the top took floorplan to global route in 1,667 s
(tree 800 s, global route 415 s) and reads:

============================ =========================== ===========================
Stage, estimated wires       r40                         r43
============================ =========================== ===========================
Tree                         -70.2 ps setup, -19.7 ps    -40.3 ps setup, -45.9 ps
                             hold at FF                  hold at FF
Global route                 -30.1 ps setup, -43.0 ps    -43.3 ps setup, -53.7 ps
                             hold at FF                  hold at FF
ECO on the global routes,    not kept                    -28.3 ps setup, -44.3 ps
after its hold pass                                      hold at FF (177 endpoints)
============================ =========================== ===========================

The ECO's clock pass on the global routes found 79 port registers beyond
45.5 ps (77 late, worst 51.5 ps). It moved 29 leaf buffers onto earlier
nets and added 14 delay buffers in front of early ones, and its estimate
then read 1 register beyond. The first detailed route finished clean in
5,364 s at 33.2 GB (6 passes: 20,537, 4,136, 2,728, 123, 5 and 0
violations).

The second round (``make final-top`` from the first round's routes, the
first round being a make stage of its own since commit edcb75d) read the
extracted routes quite differently:

.. code-block:: none

   eco: 379 port registers beyond 45.5 ps (5 early, 374 late), worst 68.4 ps, extracted routes
   eco: 73 leaf buffers of late port registers on earlier nets, 49 buffers that fed them alone removed
   eco: 384 port registers beyond 45.5 ps (16 early, 368 late), worst 103.8 ps, new nets on Steiner trees
   eco: 328 input paths under the hold margin, 296 padded with 783 buffers, 141 stopped by setup, the limit or a register's path

Most of the late registers are the output stage's, on its second gated
clock. Of the 73 leaves moved, 49 went onto the five upper nets of that
gated clock's own tree (up to 11 onto one net), since those clock no
register themselves. The pass takes each net's arrival as it was before
the leaves that it moves there itself, and it keeps its moves whether or
not its estimate improves, so the estimate after the moves was worse than
before them. The setup pass took setup at SS from -73.0 to -31.3 ps on
estimates, and the hold pass read -45.6 ps at FF on 264 endpoints. The
route took 5,142 s at 34.6 GB (20,838, 4,218, 3,041, 123, 4 and 0
violations), and the finish and GDS 165 s.

The routed top (``runs/img/top_route_r43.png``) and the sign-off command's
whole run with ``--record`` (``build/signoff/vps_top``, 10 jobs, 51
minutes, cell area 9,442.6 um2, 288.8 mW):

.. code-block:: none

   OPEN  slack        29 of 36 items passed, 416 s
           fail setup/func/SS: -0.06865 ns (at least 0), north_slot1[166]$_DFF_P_/QN to spine_slot1[166]$_DFF_P_/D; 46 of 22397 endpoints miss
           fail hold/func/FF: -0.069285 ns (at least 0), scan_in[3] to u_input.u_skid.storage[1][30]$_DFFE_PP_/SI; 607 of 22391 endpoints miss
           fail hold/shift/FF: -0.069285 ns (at least 0), scan_in[3] to u_input.u_skid.storage[1][30]$_DFFE_PP_/SI; 607 of 22450 endpoints miss
   OPEN  clocks       11 of 16 items passed, 796 s
           fail port_skew/func/SS/clk: 0.087427 ns (at most 0.04545), rec_data1[291]$_DFF_P_/CLK at 0.7433, mean 0.6559; 300 of 1280 port registers over
           fail slew/func/TT: 85.386 ps (at most 60), spine_slot1[352]$_DFF_P_/CLK; 8 of 8979 pins over
   PASS  routing      6 of 6 items passed, 1841 s
   PASS  ir           2 of 2 items passed, 1081 s
   PASS  drc          3 of 3 items passed, 3044 s
   SIGNOFF OPEN vps_top (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The worst hold path is a scan input into the input skid buffer, whose
registers hang behind ``eco_clock_delay_eco_global_clock_1``: the first
round added that delay buffer where they read 47 ps early on the global
routes, and the second moved it onto an earlier net when they read 47 ps
late on the detailed routes. At FF they are clocked at 536.2 ps, 99.1 ps
after the input's reference register. The worst setup path is the north
merge chain's four AO221x1 stages, as in r41.

Shift on the top
----------------

The same layout was timed by the sign-off command with the shift
constraints of commit 5fe7be0 (``test_mode`` at 1, ``--only timing``, out
folder of its own) and with those of this commit (the whole run):

============================== ============== ==============
Shift, top (r43 layout)        ``test_mode``  ``test_mode``
                               at 1           free
============================== ============== ==============
Hold at SS                     -58.8 ps       -58.8 ps
Hold at TT                     -64.8 ps       -64.8 ps
Hold at FF                     -69.3 ps       -69.3 ps
Endpoints with a hold slack    22,390         22,450
Scan inputs with a hold slack  8,851 of 8,851 8,851 of 8,851
Scan inputs that miss at FF    161            161
============================== ============== ==============

As on the tile, the command's own runs time every scan input of the top's
8,851 flops with either constraint, and the 60 more endpoints are the
top's clock gates' test enables. The shift hold misses are the same paths
as in the functional mode, the skid buffer's scan and data inputs among
them.

Flat timing
-----------

``make check-flat-timing`` linked both levels flat with the netlists and
parasitics of the sign-off command's extraction of r43 (those of the
``--only timing`` run, the same layout), in 2,179 s at 12.6 GB:

.. code-block:: none

   flat timing: func  slow setup    -76.3 ps  hold    -12.7 ps  unannotated 0  unclocked 0 of 115574 flops  FAIL
   flat timing: func  fast setup     75.7 ps  hold    -54.1 ps  unannotated 0  unclocked 0 of 115574 flops  FAIL
   flat timing: shift slow setup   3307.7 ps  hold    -12.7 ps  unannotated 0  unclocked 0 of 115574 flops  FAIL
   flat timing: shift fast setup   3847.0 ps  hold    -54.1 ps  unannotated 0  unclocked 0 of 115574 flops  FAIL

Every flop of both levels has its clock edge in both modes at both
corners. The worst setup at SS is ``clip_ready`` into ``clip_x[9]``, and
the worst hold at both corners is the skid buffer's path above. In r41,
with ``test_mode`` held at 1, the shift figures covered 14,248 of the
115,574 flops.

``make check-flat-timing-bad`` ran both bad cases on the same files in
1,764 s. The first, the tile's SPEF with nets stripped, fails on 429,918
unannotated pins. The second, the committed shift constraints
with ``test_mode`` at 1 again (``tests/cases/flat_timing_unclocked/``),
fails on the new count, which is the 101,326 flops that the OpenSTA probe
found at the tree:

.. code-block:: none

   flat timing: shift slow setup   4441.0 ps  hold    -20.8 ps  unannotated 0  unclocked 101326 of 115574 flops  FAIL
       unclocked cfg_data[0]$_DFF_P_/CLK
   flat timing: FAIL
   check-flat-timing-bad: the check failed as expected

Other checks on the finished top
--------------------------------

``make check-scan-top`` passed 65 of 65 chains (296 s), and
``check-floorplan-top``, ``check-slvt`` (1.04% SLVT over both levels) and
``check-record-depth`` (3 cycles at most) passed. ``make handoff`` wrote
the views of both levels in 741 s on 4 threads, and ``make check-views``
passed on them: every endpoint constrained in both modes on the hand-off
SDC, which no longer unsets a case on ``test_mode``, and 1,265 port paths
within 5 ps of the block's own timing at every corner.

Not run or not reached
----------------------

The ECO's clock pass was not changed after what r43 showed of it, and no
top was routed again.

The tile's whole sign-off run was not repeated, since nothing of the tile
changed after it. ``make signoff`` as a whole was not run here; its runs
on r43's layouts are in :doc:`r43-make-signoff`.
