Top ECO with the whole top routed again r37
===========================================

Run r37 finishes r36's routed top with the flow's ECO, now routing the whole
top again from new guides (``eco_route_all`` in the top's ECO settings), on
8 threads with the flow of commit 69670ea. The tile is r36's (as r33). Its
ECO route of the changed nets among kept wires had never ended on the top
(r30), while r36's detailed route of the whole top ended clean in 95 minutes.

ECO passes
----------

Each pass read its input's extraction in a session of its own, and changed
nets were timed on Steiner trees (``reports/eco_*``):

===================== ==================================================== ========
Pass                  Result                                               Time
===================== ==================================================== ========
clock (SS)            278 port registers beyond 45.5 ps (272 early, 6      393 s
                      late, worst 101.2 ps) to 5 (all late, worst
                      45.7 ps), 94 delay buffers
setup (SS)            -164.2 ps, TNS -21.0 ns, 334 endpoints, 36 slew      413 s
                      misses to -53.0 ps, TNS -0.21 ns, 5 endpoints, 1
                      slew miss; 845 buffers in, 410 removed
hold (FF, both modes) -68.6 ps, TNS -10.6 ns, 656 endpoints to +5.2 ps,    269 s
                      116 hold buffers
===================== ==================================================== ========

The hold pass times the fast corner alone, where setup reads +74.6 ps, so
nothing holds it back on the input paths, whose setup it then spends at SS.

ECO route and finish
--------------------

The route destroyed 64,933 wires and routed every net again in 6,849 s at
34.9 GB, 7 passes with 21,510, 4,562, 3,162, 132, 1, 1 and 0 violations.
The ECO's own extraction (``reports/eco_slow.txt``, ``eco_fast.txt``):

.. code-block:: none

   eco result, slow corner, functional mode
   worst setup   -210.7 ps  total  -28075.2 ps    363 endpoints failing
   worst hold      21.5 ps  total       0.0 ps      0 endpoints failing
   max slew violations 0, max capacitance 0
   eco result, fast corner, functional mode
   worst hold      -2.7 ps  total      -5.4 ps      3 endpoints failing

The worst setup path is ``prim_y[11]`` into ``u_input.u_skid.storage[1][31]``
through 13 hold buffers (r36: nine on ``prim_y[17]``). The reference register
of the input delay is clocked at 968.1 ps (late, SS), the skid buffer at
878.5 ps (early), and the path's buffers take 394 ps. Final took 144 s and
the GDS 20 s.

Sign-off run
------------

The sign-off command's whole run (``build/signoff/vps_top``, 3,441 s on 8
jobs, 20.1 GB at its peak) gives:

.. code-block:: none

   figures: ... cell_area_um2=9214.5 wire_length_um=2.0574e+06 power_mw=286.83
   period_ns=0.909 setup_slack_ns=-0.21069 hold_slack_ns=-0.002661 ...
   SIGNOFF FAIL vps_top (not signed off): 26 passed; failed: electrical, record;
   open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults

``electrical`` failed only on its pending row, since no pin is over a limit
any more, and the row is removed. ``record`` failed on the moved figures
(setup, hold and cell area), which were then recorded from a run of the
placement and slack checks alone (``--record``). The clock check fails only
on the port registers at SS:

.. code-block:: none

   fail port_skew/func/SS/clk: 0.049243 ns (at most 0.04545),
   u_input.u_skid.storage[1][42]$_DFFE_PP_/CLK at 0.9584, mean 0.9091;
   51 of 1288 port registers over

Against r36 (without the ECO):

============================ =============================== ===============================
Class                        r36 (no ECO)                    r37
============================ =============================== ===============================
Setup, SS                    -160.3 ps, 334 endpoints        -210.7 ps, 363 endpoints,
                                                             TNS -28.1 ns
Setup, TT                    -7.1 ps                         -36.4 ps
Hold, FF (func and shift)    -44.1 ps, 663 endpoints         -2.7 ps, 3 endpoints
Port registers beyond        278 of 1,288 at SS              51 at SS, none at TT or FF
45.5 ps
Data slew over 320 ps        36 pins                         none
Static IR drop               1.43% VSS, 1.37% VDD            1.45% VSS, 1.40% VDD
Routing, DRC, LVS            pass                            pass
Cell area                    8,750.7 um2                     9,214.5 um2
============================ =============================== ===============================

So the ECO closes data slew, takes hold to 3 scan links 2.7 ps short and the
port registers from 278 to 51 (the late ones it does not move), and costs
50 ps of setup on the input paths, where its hold pass undoes its setup
pass.

Own checks on r37's finished layout: ``make check-scan-top`` passes 65 of 65
chains, ``make check-record-depth`` 3 cycles at most, ``make check-slvt``
0.76% over both levels. The hand-off views were built from r37 (``make
handoff``, manifest run r37) with the early Liberty views of commit
0109f7c, and ``make check-views`` fails on 77 outputs at SS (124 at FF) whose
long wire beyond their last buffer the model gives short by up to 24.6 ps;
no hold arc is optimistic any more (r36: 37.9 ps at SS). ``make
check-views-bad`` still fails on its dropped pin as it must.

Both levels linked flat (``make check-flat-timing``, 1,805 s at 12.8 GB)
read, with every driver annotated:

.. code-block:: none

   flat timing: func  slow setup   -233.2 ps  hold     21.5 ps  unannotated 0  FAIL
   flat timing: func  fast setup     40.8 ps  hold     -2.7 ps  unannotated 0  FAIL
   flat timing: shift slow setup   4399.4 ps  hold     33.1 ps  unannotated 0  pass
   flat timing: shift fast setup   4665.9 ps  hold      2.1 ps  unannotated 0  pass

Setup is the same input path, 22.5 ps worse than in the sign-off run, which
times the tiles by their Liberty views. Shift now passes (r36: -17.8 ps of
hold at FF).
