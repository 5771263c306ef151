Top clock tree and arbiter fence r17 to r23
===========================================

Runs r14 to r16 left the top with a clock tree that spread its registers over
305 ps and missed hold by 302 ps, and with global routing that overflowed in
the arbiter's fence. These runs rebuild the tree, add a scan chain of its own
for the ``hclk`` flops, and find what crowded the fence.

Placement and a tree without insertion delays (r17, r18)
--------------------------------------------------------

Run r17 placed the top with the fence at 25% utilization (56.2 x 55.1 um) and
a last slew repair with a 10% margin, since the inverter before a south tile's
``cfg_valid`` pin had stayed at 335 ps against the limit of 320. It met timing
with ideal clocks within a fraction of a picosecond::

    worst setup slack      -0.3 ps
    -0.3     15  u_arbiter.head_data[6]$_DFFE_PP_/QN   u_arbiter.g_status[5].u_queue.read_ptr[2]$_SDFFE_PP0P_/D

Run r18 built the tree with the SRAMs and tiles off it and with
``-no_insertion_delay``, then hung each tile on the buffer whose arrival came
nearest to the registers' mean less the tile's insertion delay. Without
insertion delays the builder does not allow for the delay behind a clock gate,
so every gated register came 150 to 170 ps after the ungated ones::

    slow  worst setup -156.5 ps        slow  worst hold  -228.0 ps
    clk  slow    mean latency  879.5 ps, registers  708.4 to 1156.1 ps, port registers up to 276.6 ps off the mean

Rebuilt tree (r19)
------------------

Trees built on the placement of r17, without repair, compared the builder's
modes. With insertion delays on and only the tiles taken off, each gated branch
is balanced by its own delay. Only the SRAMs went wrong when they too were off
the tree: their empty clock gates got chains of 30 delay buffers and the
SRAMs' clocks arrived at 1,650 ps. With the SRAMs left on, they sit at 922 to
951 ps among the registers. What remained were single branches that the
builder fed from far taps, such as 242 clip registers on a leaf 545 um from
its tap, 240 ps late.

The script now moves each branch (a leaf buffer or a clock gate) whose sinks
sit more than 30 ps from the registers' mean to a tap of the ungated tree,
through a buffer of its own, and hangs the tiles the same way. Four passes were
needed, since each move shifts its neighbours. Arrivals at the slow corner,
before any repair:

================================ ======= ====== ======================
Tree                             Mean    Sd     Registers beyond 45 ps
================================ ======= ====== ======================
no insertion delay (as r18)      847 ps  80 ps  5,268 of 8,875
insertion delay, tiles off       931 ps  46 ps  726
same, four balancing passes      938 ps  17 ps  45
================================ ======= ====== ======================

Run r19 placed the top with its new scan chain 64 (the 105 ``hclk`` flops,
linked from ``scan_in[64]`` by nearest neighbour) and a buffer at each of 283
bare ports, and built the tree so. The tiles' registers came out within 883 to
912 ps against a mean of 898 ps. After repair, setup was -17.0 ps in the
repair session and hold repair stopped (RSZ-0064) at -95 ps on the scan enable
tree. Global routing was stopped after 20 extra iterations in 45 minutes, and a
probe with three iterations placed the overflow::

    Total         12492958       3888752           31.13%            22 / 26 / 25824
    overflow by height: 440-460 um 3,753, 460-480 um 1,428, 480-500 um 17,023, 500-520 um 2,136

Cells in 10 um bins at the fence's corners filled 90% of the bin, hold
buffers and arbiter queues, while the middle of the fence was nearly empty.
The picture of the fence showed four solid triangles in its corners.

.. image:: img/top_fence_r19.png
   :width: 240
   :alt: cells of the middle of the spine after the clock tree of run r19, corners of the fence filled solid


Runs r20 and r21
----------------

Run r20 lowered the placer's density to 0.30, and r21 spread the fence's cells
over the fence by rank after global placement. Both still placed the solid
corners, and both were stopped at the clock tree. Legalizing the placement of
r21 in a session of its own showed the cause. Global placement fills the fence
evenly, and so does the legalizer on its own. Run after the first slew repair
and the flow's own step that added the repair's buffers inside the fence to its
group (660 cells), the legalizer filled the corners and emptied the middle.
Without that step the fence stays even.

Runs r22 and r23
----------------

The fence now only guides global placement: the placement stage removes the
region and its group before repair, and the cells stay where global placement
put them. The density and the spreading of r20 and r21 were dropped again. Run
r22 placed the arbiter evenly over the old fence and met timing but for one
input path:

.. image:: img/top_fence_r22.png
   :width: 240
   :alt: cells of the middle of the spine placed in run r22, spread over the area of the fence

::

    worst setup slack     -13.7 ps
    -13.7      5  prim_valid                                         u_input.skid_count[1]$_SDFF_PN0_/D

Its tree then left setup at -45.5 ps and hold at -93.7 ps (slow) and -72.5 ps
(fast), with the worst hold paths on the scan enable tree into late registers.
The registers' clock still spread too far for the port bound of 45.5 ps::

    clk  slow    mean latency  841.9 ps, registers  736.5 to  943.4 ps, port registers up to 105.4 ps off the mean, 376 beyond 45.5 ps
         -105.4 ps  rec_data1[114]$_DFF_P_/CLK
         +101.5 ps  u_clip.u_skid.storage[0][40]$_DFFE_PP_/CLK

The clip registers came late because balancing moved their leaf to a tap
475 um away, and that wire took 437 ps once buffered and legalized, where the
script priced it at 0.6 ps/um. A trial that priced wires at 0.9 ps/um and
re-estimated the parasitics before each pass oscillated instead: each of its
five passes moved about a hundred branches, and the port registers still sat
up to 112 ps off the mean. It was not kept.

Global routing of r22 was stopped after 40 extra iterations. A probe with three
iterations found the middle of the spine clear and 1,415 overflows, 1,277 of
them on seven nets::

    Total         12492943       3610959           28.90%             3 /  6 / 1415
    net26497: _49615_/A (61, 8)  place26498/Y (62, 134)

Each runs from a repair buffer in a channel between tiles to a gate in the
south band, straight across a tile, where no vertical track is free. The
channels were meant to keep no rows, but the row halo of 3.24 um no longer
covered half of the 7.29 um channel of the wider tile, so three rows were left
in each. Run r23 cuts rows 3.78 um from every macro. It placed at -9.7 ps with
ideal clocks, and its tree came out like that of r22, only later: setup -77.3
ps, hold -94.1 ps (slow) and -73.0 ps (fast), a mean latency of 1,018 ps at
the slow corner and 348 port registers beyond 45.5 ps, the worst the south
output registers ``rec_data1`` at up to 123 ps early. Balancing by moving
whole branches onto taps of a tree built for another balance does not reach
the port bound. A probe of its global route with three congestion passes
ended without overflow once the router had dropped the double-spacing rule of a
few clock nets::

    Total         12513390       3498281           27.96%             0 /  0 /  0

The flow's own global route of r23, with 100 passes before the router drops
such rules, was still in its passes when this record was written, so detailed
routing has not started.

===== ============= ========== ========== ========== =================== ==================================================
Run   Stage         Setup (ps) TNS (ns)   Hold (ps)  Overflow            Change
===== ============= ========== ========== ========== =================== ==================================================
r17   placement     -0.3       -0.0005    -9.3       not run             fence at 25%, slew margin after legalization
r18   clock tree    -156.5     -10.3      -228.0     not run             tiles hung at their insertion delay
r19   placement     -28.9      -0.07      -8.9       not run             hclk chain, port buffers
r19   clock tree    -17.0      -10.7      -95.1      25,824 (3 passes)   insertion delays, branches balanced on taps
r20   placement     -20.8      -0.09      -8.8       not run             density 0.30, stopped at the tree
r21   placement     -20.8      -0.05      -8.8       not run             fence spread by rank, stopped at the tree
r22   placement     -13.7      -0.01      -8.9       not run             fence removed before repair
r22   clock tree    -45.5      -0.35      -93.7      1,415 (3 passes)    tree cells fixed after a last pass
r23   placement     -9.7       -0.01      -9.6       not run             channels without rows
r23   clock tree    -77.3      -6.4       -94.1      0 (3 passes)        as r22
===== ============= ========== ========== ========== =================== ==================================================

Setup and hold at placement are with ideal clocks. The clock tree figures of
r19 are from its repair session, before the last legalization; those of r22
and r23 from the stage's own report on the legal tree.
