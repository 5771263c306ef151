Top clock distribution from SLVT cells r38
==========================================

Run r38 builds the top's clock tree anew on r36's placement, which the flow
reproduces exactly (the same ``place.odb``), with the tile's views of r36.
Trials T1 to T7 ran the tree stage in a scratch folder on 3 to 6 threads
beside r37's ECO route and r38's detailed route. The flow of commit bec9b22 is trial T6, and its own
run on 8 threads (``make grt-top`` in a separate build folder) gave T6's
figures again.

Cause
-----

r36's tree took 896.0 ps at SS from the clock pin to the mean register. Its
clock path to a register of the output stage shows where the time goes
(``reports/cts_*`` of r36, slow corner, estimated wires):

.. code-block:: none

     188.3 ^ wire36130/Y (BUFx12f_ASAP7_75t_SL)     six wire buffers from the pin
     377.5 ^ delaybuf_52_clk/Y (BUFx12_ASAP7_75t_L)  seven delay buffers
     476.6 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
     877.2 ^ clkbuf_4_0__f_clk_regs/Y (BUFx12_ASAP7_75t_L)  ten levels
     941.1 ^ u_output.g_gate[0].u_gate.rst_n$_DFF_P_/CLK

The tree builder counted the clock gates' own trees as the insertion delay of
their gates, built them as a separate tree and delayed the whole register
tree by seven buffers (190 ps) to meet it. Its LVT level buffers then took
about 37 ps each on M5.

Trials
------

Each trial changed the tree stage only. T1 to T4 were read after the balance
and trim rounds, before repair, T5 and T6 after the stage:

===== =============================================== ========= ============= ==========
Trial Tree                                            Mean SS   Registers SS  Port regs
                                                      (ps)      (ps)          beyond
===== =============================================== ========= ============= ==========
r36   LVT on M5, gates' trees counted                 896.0     836.1-991.7   73
T2    LVT on M5, gates' trees left out                822.3     702.5-905.1   74
T1    SLVT on M6, gates' trees left out               667.7     556.9-799.3   418
T3    T1, far branches on lines of their own, 100 um  609.1     491.8-657.9   37
T4    T3 with 60 um stages and 60 um nets             707.5     555.0-875.9   650
T5    T3 with 90 um stages                            614.5     501.8-684.4   31
T6    T5 with SLVT gates and leaf nets split          603.2     503.1-667.1   89
===== =============================================== ========= ============= ==========

In T1 the output stage's gated trees stayed 131.6 ps late: the balance pass
hung each output gate on a tap 870 um away, priced at 0.4 ps/um, and the
net repair buffered that wire at 0.59 ps/um. A line of BUFx12f of its own
for each branch moved more than 150 um (T3) brought the output stage within
48.8 ps of the mean. With 60 um between buffers the net repair, also at
60 um, cut each stage again (T4). T5 kept the lines' stages at 90 um, under
the repair's 100 um, and started each line with a BUFx12f. Its first run
stopped in the second trim round on a stale timing level at a lockup latch
(``STA-2300``), because the round timed each branch after editing the one
before, and the trim rounds now time every branch first.

T5 left three clock pins at 65.8 to 67.3 ps of slew at typical, over the
60 ps limit, on leaf nets of the north merge stage that reach a register
50 um from their buffer. A stronger buffer took the worst only to 65.8 ps,
since the wire sets it, so T6 gives the farther half of such a net's loads
to a copy of its buffer: nine nets, worst pin 54.5 ps. T6 also puts every
clock gate on its SLVT cell. Its port registers beyond the bound are late
ones (the offset SRAM wrapper's, 63.6 ps after the mean), which the ECO's
clock pass does not move.

Tree and global route
---------------------

=============================== ============= ============= =============
Figure                          r36           T5            T6 and flow
=============================== ============= ============= =============
Mean insertion at SS (ps)       896.0         614.5         603.2
Tree stage setup at SS (ps)     -44.1         -25.1         -44.6
Tree stage hold SS / FF (ps)    -53.4/-58.3   -14.8/-32.0   -5.9/-26.9
Tree stage hold TNS (ns)        -11.8         -1.9          -4.0
Clock-pin slew at TT, worst     53.2 ps       67.3 ps       54.5 ps
Global route setup at SS (ps)   -157.0        -142.4        -132.3
Global route setup TNS (ns)     -18.3         -18.2         -14.9
Global route hold SS / FF (ps)  +8.2/-3.2     +14.8/+9.1    +24.6/-5.3
=============================== ============= ============= =============

The tree stage took 1,145 s on 6 threads (T6) and 1,025 s on 8 (flow), the
global route 1,116 s (T6) at 5.8 GB.

What is left
------------

The worst setup path after global routing is still an input path,
``prim_y[21]`` into the input skid buffer through eight hold buffers
(-132.3 ps). The skid buffer is fed by a line of its own, which is mostly
wire, and a wire's delay does not change with the corner while a cell's
does, which is the likely cause. The skid buffer reads about 15 ps before
its reference register (a replay-buffer register on a gated branch) at SS
and about 30 ps after it at FF:

.. code-block:: none

   SS, setup:  reference 735.4 ps (late), skid buffer 650.5 ps (early)
   FF, hold:   reference 372.4 ps (early), skid buffer 441.9 ps (late)

The hold need at FF, 83.4 ps from the pin, then takes the buffers that the
setup at SS cannot spare. The SLVT gates did not change this.

Trial T7 kept every branch with a register behind an input port (456
registers) off lines of its own, so that such a branch could move only to a
tap within 150 um. It left those branches late: at the tree stage 359 port
registers beyond the bound (the clipper's skid buffer 83.2 ps late), hold
-24.2 ps at SS and -53.4 ps at FF, setup -58.5 ps, and at global route
-221.6 ps of setup, ``prim_y[0]`` into the input skid buffer through 13 hold
buffers. The skid buffer, late at SS by about 40 ps against its reference,
was later still at FF, so a branch without a line of its own did not scale
alike either. T7 is not adopted.

The next step is a branch for the input's registers that matches, cell for
cell and wire for wire, the gated branches around the mean, so that the
corners move it alike. The flow's other branches on lines of their own need
the same look. r38's routed figures
follow below.

Detailed route
--------------

The flow's run of the new tree was routed on 8 threads (``make route-top``
in its own build folder) beside the trials and CI, in 5,649 s at 33.0 GB,
clean at its sixth pass (20,069, 4,282, 3,229, 184, 11 and 0 violations).
It was finished from the routed database without the ECO (``final.odb`` with
``FINAL_FROM_vps_top=route``, for this record only), and its own extraction
reads (``reports/final_summary.txt``):

.. code-block:: none

   slow   worst setup -130.631622 ps  worst hold -9.236389 ps
   fast   worst setup 34.356186 ps  worst hold -42.976788 ps
   total setup slack   -21745.6 ps
   total hold slack     -5747.8 ps

=============================== ============= =============
Routed, own extraction, no ECO  r36           r38
=============================== ============= =============
Setup at SS (ps)                -171.6        -130.6
Setup TNS (ns)                  -22.3         -21.7
Hold at SS / FF (ps)            -20.2/-44.1   -9.2/-43.0
Detailed route                  95 min,       94 min,
                                32.1 GB       33.0 GB
=============================== ============= =============

The worst setup path is still ``prim_y[21]`` into the input skid buffer, the
worst hold path at FF runs from row 7's ``pop_q[1]`` into tile 15, and 88
pins are over the 320 ps slew limit (worst 359.3 ps), which the ECO's slew
repair is for. The ECO and a whole sign-off run were not made on r38.

.. image:: img/top_route_r38.png
   :alt: routed top of run r38, before the ECO
   :width: 120

