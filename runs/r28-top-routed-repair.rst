Top with repair on routed estimates r28
=======================================

Run r28 rebuilt the top from its global placement with the flow of r27 and
three changes that r26 and r27 called for, on 8 threads, and took it through
detailed routing, the finished layout and a whole sign-off run. The tile is
that of r24, whose GDS was written again by the corrected merge.

Port buffers at registered inputs
---------------------------------

The sign-off command wants a buffer or pad at every port that switches, and
r26 failed it on ``rst_n``, which reaches only its two reset synchronizers.
The port-buffer rule that both levels share passes an input that reaches only
registers, and the tile depends on that rule, so the top's placement stage now
gives such inputs a buffer of its own after the shared rule has run::

    port buffers: 284 added (ahb_haddr[0], ahb_haddr[10], ...)
    port buffers at inputs that reach only registers: 66 (rst_n, scan_in[0], scan_in[10], scan_in[11], scan_in[12])

Repair on the global routes
---------------------------

The top's repairs after global routing time placement wires, because hold
repair on routed wires reroutes each buffer's nets and did not finish in 35
minutes. r27 showed what that misses: a BUFx2 that drove a long
``clip_start`` net with 1,239 ps of slew on the global routes. After the
global route, slew and setup are now repaired once more on the routed
estimates, and the nets that change are routed again incrementally. Setup
repair may not remove buffers here, since in a trial on r27's routes it took
out 251 of them and with them hold buffers (hold TNS -18.9 to -22.6 ns).
Hold is still repaired on placement wires only.

A first attempt raised the hold margin of that repair from 10 to 40 ps, to
cover the 60 ps by which r27's hold read worse on the routes. It put 11,194
endpoints under repair and stopped when the buffer count reached its limit::

    [INFO RSZ-0032] Inserted 15278 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The margin went back to 10 ps. On the routes, before and after the new
repair (slow corner for setup, fast for hold):

======================= ========== ========== ========== ==============
Global route            Setup (ps) TNS (ns)   Hold (ps)  Slew misses
======================= ========== ========== ========== ==============
r27                     -249.0     -22.6      -46.1      11
r28, before the repair  -119.1     -9.5       -7.2       15
r28, after the repair   -29.2      -0.08      -21.8      0
======================= ========== ========== ========== ==============

The first global route, before the new repair, ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1674954        336874           20.11%             0 /  0 /  0
    M3             3208261       1350635           42.10%             0 /  0 /  0
    M4             2416986        475444           19.67%             0 /  0 /  0
    M5             2398558        871033           36.31%             0 /  0 /  0
    M6             1666981        204708           12.28%             0 /  0 /  0
    M7             1488227        237956           15.99%             0 /  0 /  0
    Total         12853967       3476650           27.05%             0 /  0 /  0

The repair added 14 buffers for slew and 2 for setup and resized 670 cells
(350 of them to a faster threshold voltage), and the incremental route ended
without overflow. The worst setup path left runs from
``prim_valid`` into the input skid's write pointer, which is clocked 116 ps
before the reference register at the mean arrival, and the worst hold path
from ``prim_y[0]`` into the skid's storage, clocked 93 ps after it. The tree
was balanced on placement wires, and the input skid registers spread across
it on the routes.

Detailed routing
----------------

Detailed routing on 8 threads took 1 hour 40 minutes and peaked at 31.2 GB,
against 2 hours 18 minutes and 34.4 GB for r26::

    initial 24,097   1: 5,089   2: 4,300   3: 226   4: 11   5: 2   6: 2   7: 1   8: 1

The violations of r26 at the rails' via stacks are gone with the stacks of two
cuts a level. The one left is the M4 spacing at the scale SRAM's pins that r26
also had, where a net of the offset SRAM passes the macro::

    violation type: Metal Spacing
        srcs: inst:u_state.u_engine.u_scale_sram.u_macro net:u_state.u_engine.u_offset_sram.read_data\[0\]
        bbox = (124.8580, 946.0800) - (124.8820, 946.1280) on Layer M4

Routed and extracted
--------------------

The finishing stage read setup at -88.5 ps (SS) and hold at -45.7 ps (FF),
against -157.5 and -97.2 ps in r26. The worst setup path is again the south
merge chain of the record slots, four AO221x1 gates that drive long wires of
the south rows, now with buffers between them, into a register clocked 90 ps
before the launching one::

     0.6  885.1 ^ north_slot0[220]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   122.9 1267.7 v _44882_/Y (AO221x1_ASAP7_75t_L)
   113.2 1415.7 v _44883_/Y (AO221x1_ASAP7_75t_L)
   111.4 1558.6 v _44884_/Y (AO221x1_ASAP7_75t_L)
   128.5 1718.8 v _44885_/Y (AO221x1_ASAP7_75t_L)
     1.1 1704.5 ^ spine_slot0[220]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           -88.5   slack (VIOLATED)

.. image:: img/top_route_r28.png
   :width: 120
   :alt: routed top of run r28, the spine between two columns of eight tiles

Sign-off run
------------

The whole run of the sign-off command (``signoff run signoff/vps_top.toml
-j 8 --record``, 61 minutes, 53 of them in the DRC deck) ended with SIGNOFF
FAIL. Its only failures outside the pending list were four rows of r26 under
which nothing fails any more (power, drc, lvs, parasitics), which have been
removed, so the pending list now covers every miss. The run before it on r26's
netlist had also shown that the tiles' scan inputs, driven by lockup latches
after stitching, kept the logic comparisons from pairing registers. With those
pins held at 0 in ``[[inserted]]``, equivalence and the comparison with the
RTL pass.

=============== ===================================== =====================================
Check           r26                                   r28
=============== ===================================== =====================================
setup (SS)      -157.5 ps, 914 endpoints, -31.0 ns    -88.5 ps, 265 endpoints, -5.5 ns
hold (FF)       -97.2 ps                              -45.7 ps, 1,331 endpoints
hold in shift   -123.7 ps (rst_n, present SDC)        -94.6 ps (rst_n)
port registers  232 beyond 45.5 ps, worst 86.3 ps     169 beyond, worst 91.3 ps
clock-pin slew  55.5 ps at TT, none over 60 ps        56.1 ps at TT, none over 60 ps
data slew (SS)  58 pins over, worst 451.6 ps          14 pins over, worst 440.9 ps
port buffers    rst_n without one                     every port
parasitics      542 nets partly annotated             every net
power           did not run                           285.7 mW at TT on the workload
IR drop         did not run                           VDD 2.88%, VSS 1.03% (2% share)
router          5 violations                          1 violation
DRC deck        clean on 544 windows                  clean on 544 windows
GDS cells       146 kit cells drawn twice             every cell as in the database
equiv, rtl      open                                  pass
=============== ===================================== =====================================

The DRC deck ran on 544 of the die's 2,716 windows and found nothing beyond
the 14 rules that stock blocks break (246,505 such markers, not judged). The
IR drop on VDD peaks in the spine at 20.1 mV, with the supply taken from
the 13 VDD pin shapes on M9. Flat timing across both levels (``make
check-flat-timing`` on the netlists and parasitics of this run and the tile's)
reads setup -88.5 ps (SS) and hold -45.7 ps (FF) in ``func``, the top's own
figures, and hold -65.0 ps (SS) in ``shift``. The scan shift simulation passes
all 65 chains of the final netlists, SLVT is 0.78% of all cells, and the
record path takes at most 3 cycles.

Hold on the global routes, trial
--------------------------------

Hold repair on the routes is slow only because each buffer's nets are routed
again as it goes. A trial on r28's global routes (scratch folder, 4 threads,
fast corner) wrote the routed estimates to a SPEF, read them back over the
placement estimate, and let the repair time the nets it changes on Steiner
trees, as the tile's ECO does on extracted wires::

    grt estimate, fast corner    hold -24.4 ps, 504 endpoints failing
    read back                    hold -25.4 ps, 552 endpoints failing
    [INFO RSZ-0032] Inserted 2602 hold buffers.          (51 s)
    after the repair             hold +10.0 ps, setup +52.9 ps at the fast corner

Under the shift constraints, 56 more buffers took another 7 s. That is quick
enough for the global-route stage, and is the next change to it. The setup
cost of those buffers at the slow corner was not measured.

ECO trial on r26's routed database
----------------------------------

While r28 was routed, the tile's ECO script (``flow/eco.tcl``, which takes
the level from its environment) was run on r26's routed database in a scratch
folder on 4 threads, to see whether the top can take it. The setup pass
extracts the routed wires, repairs slew with 30% margin and setup at the slow
corner, and times the changed nets on Steiner trees. The hold pass was run
from a copy of the script that stops after legalization, before the pass
routes the whole block again:

======================== ========== ========== ========= ========== ============ ==========
Point                    Setup (ps) TNS (ns)   Hold (ps) Hold TNS   Slew misses  Instances
                                                         (ns)
======================== ========== ========== ========= ========== ============ ==========
r26 routed, slow corner  -157.5     -31.0      -84.4     -4.9       58           75,948
after setup pass, slow   -55.6      -0.20      -101.6    -4.8       7            77,128
before hold pass, fast   +71.9      0.0        -87.7     -33.8      6            77,128
after hold pass, fast    +56.8      0.0        -3.2      -0.003     0            85,746
======================== ========== ========== ========= ========== ============ ==========

Each pass took about five minutes and 2.5 GB. The setup pass added 1,372
buffers for slew and resized 395 cells. The hold figures after the pass rest on
Steiner trees for the changed nets, and the setup figures at the slow corner
after the hold pass were not measured, since that needs the new route. The
hold pass's new route of the whole top (a global route and a detailed route
of about two and a half hours) did not fit in this session, so the top's
final layout of r28 still comes from detailed routing without an ECO.
