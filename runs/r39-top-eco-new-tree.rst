Top ECO on the new clock tree r39
=================================

Run r39 takes r38's routed top (the SLVT tree of commit bec9b22, on r36's
placement, with r36's tile) through the flow's ECO and the sign-off
command's whole run. The ECO gained four changes for it, each found on r38's
routes:

* the clock pass moves late port registers one stage up and removes a leaf
  buffer left without loads (commits a6644c3 and dc1a667),
* an output driven from more than 20 um away gets a buffer at its pin in the
  hold pass (commit 32b01d5),
* the hold pass loads the slow corner beside the fast one (commit a6644c3),
* hold buffers on the main clock's data input paths come out again after
  the hold repair (commit 490649e).

After the run, commit 5af7d01 took the first change out again and commit
6c03c2c narrowed the last, both for causes that its sign-off run showed.

The clock and setup passes ran under ``make eco-top`` with the flow of
commit dc1a667, on 8 threads in a build folder of their own. The hold pass,
the ECO route and the checks then ran with the same commands and the flow
of commit 490649e, whose clock and setup passes are the same code.

Late port registers
-------------------

r38's routes leave no port register early and 137 late, up to 68.2 ps after
the mean of 664.4 ps at SS, which the clock pass's delay buffers cannot
help. They sit on 13 leaf buffers. Eight are the leaves of ``rec_data1``'s
output registers, all behind ``wire36136``, a BUFx16f that the net repair
put on the output stage's second gated clock 40 um east of its branch. The
others are the clipper ports' leaves at the north-east corner, at the end
of a line and four more stages. The pass now lifts the port registers of
each such leaf onto the net that feeds it:

.. code-block:: none

   eco: 137 port registers beyond 45.5 ps (0 early, 137 late), worst 68.2 ps, extracted routes
   eco: 250 late port registers one stage up, 15 buffers left without loads removed,
        0 port registers beyond 45.5 ps (0 early, 0 late), worst 35.6 ps, new nets on Steiner trees

The first make run of the ECO did not remove the emptied leaf buffers, and
its route stopped on nets without loads:

.. code-block:: none

   [ERROR DRT-0222] Pin clkbuf_leaf_30_u_output.g_gate\[1\].u_gate.gated_clk/Y is not visited by any guide

Hold repair and the input paths
-------------------------------

The setup pass took setup from -122.9 ps (430 endpoints, TNS -20.3 ns, 88
slew misses) to -1.7 ps (1 endpoint, 9 slew misses) on Steiner trees for
the changed nets, with 876 buffers in, 421 removed and 447 cells resized.
The hold pass then met the input's window. With the fast corner alone
(r37) it bought the inputs' hold with their setup. With both corners
loaded it did the same: 11 of its buffers went onto ``prim_y[15]``'s path
to the input skid buffer, whose setup at SS fell to -177.9 ps, and the
block's to -152.9 ps (239 endpoints). The repair judges a driver's setup
by the best of its loads, and nets marked dont_touch got the buffers all
the same. The pass now removes, after the repair, every hold buffer that it
put between ``prim_*``, ``clip_ready``, ``reissue_*`` or ``rec_credit*`` and
their first registers:

.. code-block:: none

   eco: 460 outputs driven from beyond 20 um get a buffer at the pin
   [INFO RSZ-0032] Inserted 630 hold buffers.
   eco: 527 hold buffers behind the inputs prim_* clip_ready reissue_* rec_credit* taken out again
   after the hold repair, fast corner, changed nets on Steiner trees
   worst setup    -15.7 ps  total     -95.1 ps     11 endpoints failing
   worst hold     -83.9 ps  total   -6144.0 ps    241 endpoints failing

The hold left at FF is the input paths', which hold buffers cannot close
without their setup (the plan, section Ports and budgets).

ECO route and finish
--------------------

The route destroyed 60,828 wires and routed every net again in 6,230 s at
34.3 GB, 7 passes with 21,306, 4,556, 3,321, 183, 5, 5 and 0 violations.
The ECO's own extraction (``reports/eco_slow.txt``, ``eco_fast.txt``):

.. code-block:: none

   eco result, slow corner, functional mode
   worst setup    -46.3 ps  total   -1316.8 ps     98 endpoints failing
   worst hold     -37.9 ps  total    -583.0 ps     50 endpoints failing
   max slew violations 0, max capacitance 0
   eco result, fast corner, functional mode
   worst hold     -65.9 ps  total   -6662.2 ps    259 endpoints failing

The worst hold at FF is not an input path but ``spine_slot1[368]`` into
``rec_data1[368]`` (-65.9 ps), with ``spine_side1`` into ``rec_data1[373]``
next. Those output registers' next state also depends on ``rec_credit``,
so their data nets lie in the credit input's cone, and the removal took
the hold buffers that the repair had put there for the paths from the
spine registers. Commit 6c03c2c keeps a hold buffer whose net any
register feeds; it has been tried on the hold pass alone (below), not yet
through a route. Final took 117 s and the GDS 16 s.

Sign-off run
------------

The sign-off command's whole run (``build/signoff/vps_top``, 2,294 s on 10
jobs, 20.0 GB at its peak, with ``--record``) gives:

.. code-block:: none

   figures: ... cell_area_um2=9103.2 wire_length_um=2.0587e+06 power_mw=289.51
   period_ns=0.909 setup_slack_ns=-0.046345 hold_slack_ns=-0.065913 ...
   SIGNOFF FAIL vps_top (not signed off): 26 passed; failed: ir; open: slack, clocks;
   not applicable: frozen, antenna, rebuilt, faults, record
   fail setup/func/SS: -0.046345 ns (at least 0), g_row[0].u_row.emit1_q[1]$_SDFF_PN0_/QN
        to north_slot1[55]$_DFF_P_/D; 98 of 22397 endpoints miss, by 1.317 ns in all
   fail hold/func/SS: -0.037938 ns (at least 0), prim_valid to u_input.counted_transfer_q$_SDFF_PN0_/D;
        50 of 22391 endpoints miss
   fail hold/func/TT: -0.044199 ns (at least 0), prim_y[25] to u_input.u_skid.storage[1][45]$_DFFE_PP_/D;
        187 of 22391 endpoints miss
   fail hold/func/FF: -0.065913 ns (at least 0), spine_slot1[368]$_DFF_P_/QN to rec_data1[368]$_DFF_P_/D;
        259 of 22391 endpoints miss, by 6.662 ns in all
   fail port_skew/func/SS/clk: 0.089213 ns (at most 0.04545), rec_data1[347]$_DFF_P_/CLK at 0.7528,
        mean 0.6636; 67 of 1288 port registers over
   fail slew/func/TT: 240.49 ps (at most 60), rec_data1[347]$_DFF_P_/CLK; 141 of 8979 pins over
   fail drop/VDD: 2.4889 % (at most 2), 17.4 mV at clock_tap_5_7 (127.008, 690.39)
   fail drop/VSS: 2.3317 % (at most 2), 16.3 mV at clock_tap_5_2 (127.764, 691.2)

Shift reads the same hold as func. Against r37:

============================ =============================== ===============================
Class                        r37                             r39
============================ =============================== ===============================
Clock insertion, SS          851.1 / 909.1 / 1,019.4 ps      548.6 / 663.6 / 752.8 ps
(earliest, mean, latest)
Setup, SS                    -210.7 ps, 363 endpoints,       -46.3 ps, 98 endpoints,
                             TNS -28.1 ns                    TNS -1.3 ns
Hold, SS / TT / FF           +21.5 / pass / -2.7 ps          -37.9 / -44.2 / -65.9 ps
Port registers beyond        51 at SS                        67 at SS, 74 at FF
45.5 ps
Clock-pin slew at TT         none over 60 ps                 141 pins, worst 240.5 ps
Data slew, capacitance       none over                       none over
Static IR drop               1.45% VSS, 1.40% VDD            2.33% VSS, 2.49% VDD
Routing, DRC, LVS            pass                            pass
Cell area                    9,214.5 um2                     9,103.2 um2
============================ =============================== ===============================

Setup now sits on the north merge chain (``emit1_q`` of row 0 into spine
stage 1), the path of r28, and no longer on the input paths. The hold at SS
and TT is the input's window, left as a hold miss on purpose. The hold at FF
is the output stage's, whose buffers the ECO's removal took (above). The
port registers beyond and the clock slew are the output registers that the
clock pass moved up a stage: on the net that fed their leaf buffers they
read 240 ps of slew once routed, and they arrive up to 89.2 ps late, where
the pass's estimate on Steiner trees had put them within 35.6 ps. Commit
5af7d01 takes the lift out again. The static drop peaks at a cluster of 33
SLVT BUFx12f within 8 um of each other at (127, 690) um, taps of the
tree's balance passes and starts of its lines, which r37's LVT tree did not
have.

Own checks
----------

On r39's finished layout ``make check-scan-top`` passes 65 of 65 chains,
``make check-record-depth`` 3 cycles at most, and ``make check-slvt`` 0.93%
over both levels. The hand-off views of the top were built from r39 (``make
handoff-top``, manifest run r39, the tile's views as r37's) with the clock
tree path arcs of commit 584a241, and ``make check-views`` passes: 1,265 port
paths compared for setup and 1,264 for hold at each corner, none more than
4.5 ps from the block's own timing (r37: 77 outputs at SS out by up to
22.8 ps). The top's ``clk`` arcs at SS read 509.9 and 826.7 ps with the
tiles' trees (r37's views: 619.4 and 707.7 ps, without them).

Both levels linked flat (``make check-flat-timing``, after the sign-off run)
read, with every driver annotated:

.. code-block:: none

   flat timing: func  slow setup    -59.8 ps  hold     -1.9 ps  unannotated 0  FAIL
       worst setup scan_in[34] -> u_input.u_skid.storage[0][69]$_DFFE_PP_/SI
   flat timing: func  fast setup     87.2 ps  hold    -65.9 ps  unannotated 0  FAIL
   flat timing: shift slow setup   4479.9 ps  hold     -7.3 ps  unannotated 0  FAIL
   flat timing: shift fast setup   4677.9 ps  hold    -42.0 ps  unannotated 0  FAIL
       worst hold prim_y[25] -> u_input.u_skid.storage[1][45]$_DFFE_PP_/D

The worst setup in func is a scan input's path into a scan flop's scan
input, which the sign-off run leaves out in that mode (the configuration's
inserted scan ports). The shift hold at FF is the input skid buffer's: the
ECO's removal runs after the hold repair of both modes, and a hold buffer on
that path would cost its setup in func all the same, so it is the same
window.

What was not run
----------------

* The ECO's changes that followed the run (commits 5af7d01 and 6c03c2c)
  were tried on the hold pass alone, not through a route or a sign-off run.
* ``make check-floorplan-top`` was not run again, since the floorplan is
  r36's.
* The tile's views and hand-off views are r37's (tile as r33), not rebuilt.
* The hold pass, the ECO route and the checks ran by the same commands as
  ``make eco-top`` but outside make, with the flow of commit 490649e on the
  clock and setup passes that make had run at commit dc1a667, and final ran
  under make with the ECO's database taken as made. The hand-off manifest
  names commit 490649e with documents uncommitted (``-dirty``).
