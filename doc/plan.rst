Zibaldone-VPS plan
==================

Zibaldone-VPS is the viewport, scissor and guard-band setup pipe of one raster
engine. It takes triangles in normalized device coordinates at one vertex per
clock, transforms each into every viewport that its tag selects, and sends up
to two 383-bit setup records per clock to the rasterizer. Triangles that leave
the guard band are sent to the clipper, and the pieces that come back pass
through the same tiles. The block is built in ASAP7 for 1.10 GHz (909 ps) at
the slow corner (SS, 0.63 V, 100 C) as a hierarchy of two levels: ``vps_tile``,
hardened once and placed sixteen times, one per viewport, and ``vps_top``, which
holds the spine logic, three SRAMs and the sixteen tile instances.

Ports, registers, number formats, the record layout, ordering and resets are
defined in the interface specification. This plan explains how the design
meets it and derives the sizes and margins.

Data flow
---------

A triangle arrives as three vertex transfers on ``prim_*``. The input unit
registers each transfer at the north pins, checks the framing, gives the
triangle a sequence number and writes it into the replay buffer. The issue unit
starts a triangle only when all three vertices are in the replay buffer, so a
framing error never reaches a tile and a flush never waits for the primitive
source. It sends the vertices down the spine on a pipelined broadcast bus with
one valid line per tile, together with the triangle's state bank. Each selected
tile works on the triangle for about 12 cycles and then leaves one status token
(record, no record or overflow) and, for a record, a 367-bit result at the head
of its record queue.

The arbiter sits in the middle of the spine. It reads the status queues, one
per tile, and the order queue, which holds the selection mask of every issued
triangle in issue order. When every selected tile's token for the oldest
triangle is at the head of its status queue, the arbiter loads a 16-bit request
vector of the tiles that hold a record. Each cycle it grants the two lowest
requesting tiles and clears their bits, and in the cycle in which the vector
empties it loads the next one, so a six-viewport stream runs without bubbles.
It grants only against record credits, so the record path never stalls. A grant
is registered beside the tile's row and drives ``out_pop`` straight into the
tile's queue, and the row merge logic steers the record into one of two output
slots. The two slots run south along the spine to the output stage, which adds
the viewport index, context, serial number and last flag and drives ``rec_*``.

The viewport state is held in three SRAMs in the north of the spine and is
written over AHB-Lite through a request and acknowledge handshake into the main
clock domain.
The state unit copies one context (16 viewports of three words, read from the
three SRAMs in parallel) into one bank of the tiles' double-buffered state
registers in 16 cycles.

Pipeline and throughput
-----------------------

========================== ==================================== =========================
Stage                      Rate at the planned size             Limit
========================== ==================================== =========================
Primitive input            one vertex per clock                 one triangle per 3 clocks
Tile, two transform units  6 coordinate transforms per triangle one triangle per 3 clocks
Edge setup                 one edge per clock, two 24x24        one triangle per 3 clocks
                           multipliers
Output                     two records per clock                6 records per 3 clocks
========================== ==================================== =========================

A triangle multicast to six viewports therefore uses the input, the tiles and
the output at full rate, and the sustained workload must deliver at least 1.9
records per clock. Every stage must accept a new item in the cycle after its
last one, and the in-flight window must cover the round trip from issue to
retirement. A 16-viewport multicast is bound by the output at 8 clocks, and the
tiles' record queues absorb the difference. With a single transform unit a tile
needs 6 clocks per triangle and a six-viewport stream falls to one record per
clock, so ``TRANSFORM_UNITS`` stays at 2 unless the first synthesis shows the
tile far from 26,000 cells.

Units
-----

================================ ===== ======================================================= =======
Unit                             Level Function                                                Cells
================================ ===== ======================================================= =======
Transform (two)                  tile  binary32 x scale + offset, rounded once to signed 16.8  4,500
                                       with the overflow side                                  each
Edge setup                       tile  A and B (25 bits) and C (51 bits), one edge a cycle     6,000
Bounding box and cull            tile  whole-pixel box, scissor, trivial reject, zero area     2,500
State banks                      tile  two banks of scale, offset and scissor (2 x 192 bits)   1,000
Input and record queues          tile  triangle assembly, record and status queues             5,000
Pipeline and control             tile  stage registers, clock gates, flush, epoch, out_hold    2,500
Input, replay buffer, issue      top   framing, 16-entry replay window, broadcast              7,500
State unit and AHB slave         top   SRAM wrappers, bank control, AHB-Lite, clock crossing   2,500
Arbiter, order queue, reissue    top   select loop, status queues, clip and replay control,    2,000
                                       record credits
Row merge and output             top   AND-OR slot merge at 8 rows, two spine stages, output   10,000
                                       register
================================ ===== ======================================================= =======

The tile sums to 26,000 cells, as the requirements estimate. The top's own
logic sums to 22,000 cells against the requirements' 17,000, because the replay
buffer and the record path are larger than that estimate allows. The replay
buffer holds 16 entries of 214 bits (three vertices of 64 bits, tag, multicast
flag, context, the state bank and a flag that the triangle has been issued once),
3,424 flops in all. The record path holds about 3,000 flops and 7,000 merge
gates. Cells are counted at the first synthesis, and the plan is corrected
then. Neither padding nor cutting function to meet the table is allowed.

Number formats
--------------

The interface specification, section Numbers, defines every format. This
section gives the ranges and the proofs that the widths are exact.

Transform
~~~~~~~~~

Subnormal inputs, scales and offsets are taken as zero, and an infinity or a NaN
counts as an overflow. The product of two binary32 significands is exact in 48
bits. The transform aligns the product and the offset, adds them exactly, and
rounds once to the nearest even multiple of 1/256 pixel, so it keeps a guard
bit and a sticky bit below that weight. The result q is a signed 16.8 value in
24 bits, -2^23 <= q <= 2^23 - 1, that is -32768 to 32767.996 pixels. A result
outside this range is a guard-band overflow, and its side is kept for the
decision.

Edges
~~~~~

With ``|X|, |Y| <= 2^23`` for every vertex:

* ``A_i = Y_j - Y_k`` and ``B_i = X_k - X_j`` lie within +-(2^24 - 1), which a
  25-bit two's complement value holds.
* Each product ``X_j * Y_k`` is at most 2^46 in magnitude. The extreme values
  -2^23 and 2^23 - 1 are not symmetric, so the difference
  ``X_j * Y_k - X_k * Y_j`` lies between -(2^47 - 2^23) and 2^47 - 2^23, and
  ``|X_j * Y_k - X_k * Y_j| < 2^47``.
* ``|A_i + B_i| <= 2^25 - 2``, so ``|128 * (A_i + B_i)| <= 2^32 - 2^8 <= 2^32``.
* Hence ``|C_i| < 2^47 + 2^32 < 2^48``, and C fits in 49 bits.

The 51-bit field leaves room for the zero-area test, which adds the three
constants. The terms ``128 * (A_i + B_i)`` cancel in the sum, because the A and
the B of the three edges each sum to zero, so ``C_0 + C_1 + C_2`` is twice the
signed area in units of 2^-16 square pixels. A triangle inside a square of side
2^24 has at most half its area, so ``|C_0 + C_1 + C_2| <= 2^48``, and the sum is
exact in 51 bits without wrapping. The adders of the edge setup are therefore
51 bits wide, and no term is ever rounded.

Bounding box
~~~~~~~~~~~~

``floor(X / 256)`` of a 24-bit coordinate lies between -2^15 and 2^15 - 1, so
the whole-pixel box fits the signed 16-bit fields of the record before and
after it is intersected with the scissor rectangle.

Decision order
~~~~~~~~~~~~~~

Each selected viewport decides in the order of the interface specification,
section Decision: all three vertices beyond the same guard-band edge is a
trivial reject, any other overflow sends the triangle to the clipper, and only
then are the zero area and the empty box tested. The area test must never see
overflowed coordinates, because saturation can merge two distinct vertices.
The vertices (50000, 50000), (40000, 60000) and (0, 0) in pixels show it. The
first two saturate to the same point, so ``C_0 + C_1 + C_2 = 0``, although the
triangle covers pixel (100, 130) and must be clipped.

Ordering, clipping and replay
-----------------------------

Records leave in primitive order and, within a primitive, in viewport order.
When the oldest triangle has an overflow token in any selected tile, the
arbiter drops its records and toggles its epoch, so that everything queued
behind it belongs to the old epoch. The reissue controller then sends the
triangle from the replay buffer to the clipper with its overflow mask and
takes pieces on ``reissue_*`` until the transfer marked last. Pieces are issued
ahead of everything else, with the clipped triangle's context and bank, and
their records leave in piece order. A piece that overflows again is dropped
whole and counted in CLIP_ERRORS, so clipping cannot loop. The arbiter pops the
records that such a piece left in its other tiles without sending them, and
these discard grants spend no record credit. The younger triangles are then
issued again from the replay buffer, and ``prim_*`` resumes.

The flush must not race items in flight. The issue unit stops at a triangle
boundary and sends the flush in band on the broadcast bus, behind the last
vertex of the old epoch and to every tile, whatever the tiles' ``out_hold``
says. Triangles, order-queue entries and status tokens carry a one-bit epoch
that toggles at each flush, and every item of the old epoch is dropped where it
arrives. The flush is followed by a fixed drain count, and ``reissue_ready``
rises only after it, so no item of the old epoch is left when the pieces start.
The count runs from the cycle in which the flush leaves the issue unit to the
cycle in which the last old token can be written into a status queue: the spine
stages to the furthest row, the row tap, the tile's input register, the token
register that the tile sends out in the cycle in which it takes the flush, the
row register and the status queue write. A count one short of this lets an old
token arrive after the drain (see Protocol models).

The replay buffer keeps each triangle from acceptance until it retires at the
arbiter. Its depth is the in-flight window and must cover the latency from
issue to retirement at one triangle per three clocks:

================================================ ======
Step                                             Cycles
================================================ ======
issue of the three vertices                      3
broadcast to the furthest row and its tap        3
tile, first vertex to token                      16
token to the status queue                        2
arbiter load and grants of a six-viewport record 3
retirement back to the replay buffer             1
================================================ ======

The sum is 28 cycles, about 10 triangles. A depth of 16 covers 48 cycles, and
the margin absorbs a 16-viewport triangle, which holds the output for 8 clocks,
and credits that come back late.

Record credits
~~~~~~~~~~~~~~

The rasterizer interface uses credits (the interface specification, section
Rasterizer output). The credit loop runs from a grant to the return of its
credit at the arbiter. Inside the block it is at most 10 cycles: about 4 from
the grant through the grant register, the two spine stages and the output
register, then the credit input register, the credit counter and the arbiter's
select stage, with the rest kept for the south rows, whose grants leave one
cycle later. The rasterizer adds at most 6 cycles. A loop of 16 cycles at two
records per clock needs 32 credits. With 16 credits the loop would have to be 8
cycles, and a single added cycle would lower the rate to 16/9 = 1.78 records per
clock, below the 1.9 that the workload needs.

Flow control of the tiles
~~~~~~~~~~~~~~~~~~~~~~~~~

A tile shows a registered ``out_hold`` level instead of returning per-tile
credits, so no credit can race a flush. The top may start at most two more
triangles at a tile after ``out_hold`` is first high at its pins. The level
returns through the row register and, for the south rows, a spine stage to the
issue unit, and with one triangle per three clocks at most two first vertices
are on their way in that time. The tile raises ``out_hold`` while it holds
``QUEUE_DEPTH - 2`` triangles or more in its input register, assembly, pipeline
and record queue, so the two late triangles always find room. ``out_hold`` stops
only the start of a triangle. The remaining vertices of a started triangle and
the flush always go out.

Viewport state
--------------

================== =========================================== =======================
SRAM               Word (64 bits)                              Address
================== =========================================== =======================
``u_sram_scale``   scale x, scale y                            context * 16 + viewport
``u_sram_offset``  offset x, offset y                          as above
``u_sram_scissor`` x min, y min, x max, y max (16 bits each)   as above
================== =========================================== =======================

Each SRAM is a fakeram7_128x64 macro (single port, 16.72 x 21.60 um) behind a
wrapper. The kit ships no simulation model for it, so the project keeps its
own. Each SRAM clock passes a clock gate that opens only for an access,
because the Liberty view charges 1.345 pJ on every clock edge and a free
running clock would draw about 3.1 mW per SRAM. AHB accesses are 32 bits, and
a write is a read-modify-write of one 64-bit word.

Both tile banks are global: a context is loaded into the same bank in every
tile. The top keeps, for each bank, a valid bit, a stale bit, the context and a
count of the triangles in flight that use it. The rules are these:

* A triangle takes its bank when it is issued for the first time. The replay
  buffer stores the bank, and a triangle issued again after a flush uses it.
* The count of a bank is held from a triangle's first issue to its retirement,
  across flushes. A clipped triangle keeps its bank counted until the last
  transfer of its clip answer has been taken. A piece is counted in the same
  bank from the transfer that brings it in until it retires, so the bank is
  never free between the last transfer and the issue of the last piece.
* A bank is loaded only while its count is zero. A triangle whose context is in
  neither valid bank waits for the bank that the previous triangle did not use.
* A write marks stale every bank that holds its context or is being loaded with
  it, in the cycle in which the write lands in the SRAM. A stale bank keeps its
  contents for the triangles that already hold it and takes no new triangle.
* A load has priority, and a write waits for at most one load, except that a
  waiting write to context c completes before a load of c starts.

Together these rules give the data rule of the interface specification,
section Order. The Murphi pipeline model checks them cycle by cycle.

Clocks, resets and modes
------------------------

======= ======== ================== ==========================================
Clock   Port     Period             Domain
======= ======== ================== ==========================================
main    ``clk``  909 ps (1.10 GHz)  everything except the AHB slave
AHB     ``hclk`` 2.0 ns (500 MHz)   AHB slave and its side of the crossing,
                                    asynchronous to ``clk``
======= ======== ================== ==========================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps in every mode, with 5%
on-chip variation. The modes are these:

======= =========== ============= ==============================================
Mode    ``scan_en`` ``test_mode`` Clocks
======= =========== ============= ==============================================
func    0           0             ``clk`` at 1.10 GHz, ``hclk`` at 500 MHz
shift   1           1             both at 100 MHz from the tester
======= =========== ============= ==============================================

Every flip-flop is a scan flop with a synchronous reset, because ASAP7 has no
scan flop with an asynchronous one. ``rst_n`` is synchronized in the ``clk``
domain by three stages. ``hresetn`` is released on an ``hclk`` edge, as AHB-Lite
requires, so the AHB interface flops (address phase, ``hreadyout``, ``hresp``)
take it directly as a synchronous reset, and the logic behind them takes a copy
synchronized by three stages. The slave answers a transfer in the first cycle
after ``hresetn`` rises, with wait states until that copy is released. The
synchronized resets are distributed by registers. A reset of one domain also
resets both sides of the clock crossing through a synchronized reset
request and its acknowledge. Clock gates gate idle tiles, pipeline stages, the
state banks and the SRAMs, and ``test_mode`` opens them. A gate's enable comes
from a flop on the ungated clock and includes the synchronized reset and the
``cfg_`` strobe, so an idle tile is still reset and still loads its banks.

The minimum reset lengths follow from what each reset must clear:

=========== ========== ==================================================================
Reset       Minimum    Derivation
=========== ========== ==================================================================
``rst_n``   16 ``clk`` 3 cycles to synchronize, 7 for the reset request to cross three
                       ``hclk`` stages (6 ns), 2 for the clearing ``hclk`` edge of the AHB
                       side of the crossing and 3 for the acknowledge, 15 in all, and one more
                       for the synchronizer's uncertainty (the distribution registers and
                       a tile's 4 cycles of reset fall inside this time)
``rst_n``   4 ``hclk`` the request's 3 synchronizer stages and the clearing edge
``hresetn`` 4 ``hclk`` the 3 synchronizer stages of the logic behind the interface flops
                       and the clearing edge
``hresetn`` 8 ``clk``  the request's 3 synchronizer stages in ``clk``, a distribution
                       register, the clearing edge of the crossing's main side and 3 cycles
                       to flush the pointer synchronizer behind it
=========== ========== ==================================================================

At the top, the tree of ``clk`` is built from SLVT cells: the tree builder's
buffers (BUFx4f, BUFx8 and BUFx12f, with a BUFx16f at the root, their wires
priced on M6) and every clock gate, so that the branches scale alike between
the corners. The builder leaves the gates' own trees out of its balance. The
project's balance passes then move each branch whose registers arrive more
than 30 ps from the mean arrival to a tap on its own path from the root, so
that neighbouring registers keep their path in common. A branch that moves
more than 150 um, mostly a gated tree of the output or merge stages fed from
the spine's north, gets a line of its own, one BUFx12f every 90 um, down the
spine and then across. Early branches are then delayed by buffers in front of
them, and a leaf net whose registers see more clock slew than the limit
allows, less 10 ps, gives the farther half of its loads to a copy of its
buffer. Each tile's clock pin has a buffer of its own at the tile's edge, and
each SRAM's clock passes its gate.

With 5% on-chip variation, a path between two registers that share little of
the tree loses about a tenth of the insertion delay, and a port path, whose
budget counts from a register near the mean, loses it always, since no common
path is credited there. The insertion delay that the floorplan allows
follows from the wire. The clock pin is at the north end of the spine, and
the output registers at the south edge lie about 970 um down and up to
140 um across from it, so in a balanced tree every register is about
1,100 um of wire from the pin. A repeated clock wire at SS takes the
following per stage (``make clock-wire-table``, a row of four buffers in
OpenSTA with the platform's resistance and capacitance of the layer):

======================= ===== ======== ========== =========== ===============
Buffer                  Layer Spacing  Stage      Per micron  Slew at the
                                                              next buffer
======================= ===== ======== ========== =========== ===============
BUFx12 (LVT)            M5    60 um    42.9 ps    0.715 ps    30.6 ps
BUFx12 (LVT)            M5    100 um   61.3 ps    0.613 ps    60.9 ps
BUFx12f (SLVT)          M6    60 um    26.0 ps    0.433 ps    24.2 ps
BUFx12f (SLVT)          M6    100 um   37.2 ps    0.372 ps    45.2 ps
BUFx16f (SLVT)          M6    100 um   39.7 ps    0.397 ps    43.3 ps
======================= ===== ======== ========== =========== ===============

With BUFx12f every 100 um on M6 the 1,100 um take about 410 ps, and a clock
gate with two levels of leaf buffers below it adds about 130 ps, so the target
insertion delay of the top is 540 ps at SS. On-chip variation then costs a
port path about 54 ps, against about 90 ps at r36's 896 ps.

The tree of runs r36 and earlier used LVT buffers on M5 and counted the gates'
own trees in the builder's balance. The builder then delayed the whole
register tree by a chain of seven buffers (190 ps at SS) to meet the gated
branches, and its level buffers took about 37 ps each. Trials on r36's
placement (run r38) gave these figures at SS after the tree stage:

=================================== ========== ============== ================
Tree                                Mean (ps)  Registers (ps) Port registers
                                                              beyond 45.5 ps
=================================== ========== ============== ================
r36, LVT on M5, gates counted       896.0      836.1-991.7    73
LVT, gates left out                 822.3      702.5-905.1    74
SLVT on M6, gates left out          667.7      556.9-799.3    418
as above, lines of their own        614.5      501.8-684.4    31
as above, SLVT gates, leaf split    603.2      503.1-667.1    89
=================================== ========== ============== ================

Without lines of their own, the output stage's gated trees stayed 131 ps late,
because the net repair buffered their 870 um wires at 0.59 ps/um. The last
row is the flow's. The input skid buffer, fed by such a line, reads about
15 ps before its reference at SS and 30 ps after it at FF, and its hold repair
sets the input's setup. A wire-heavy branch scales less than a cell-heavy one
between SS and FF, since a wire's delay does not change with the corner,
which is the likely cause. Kept off such lines (trial T7), the input's
registers came out late at both corners, later still at FF, and setup after
global routing fell to -221.6 ps. The earlier trials (runs r31, r32 and
r35) built trunks down the spine, split by load or by count, and trees
balanced to a percentile. They failed on the six clock gates that carry 370
to 383 registers each along 150 to 240 um of the spine (the output stage and
the two merge stages), whose trees are the deepest branches and were late
under every trunk.

After routing, the ECO's clock pass delays early port registers behind
buffers at their driver. On r38's routes all 137 port registers beyond
45.5 ps were late instead, on 13 leaf buffers: eight behind a buffer that
the net repair had put on the output stage's second gated clock, and the
clipper ports' leaves at the north-east corner at the end of a line. Run
r39 moved them one stage up, onto the nets that fed their leaf buffers,
which its estimate took to none beyond. Routed, those nets gave the output
registers 240 ps of clock slew at TT and left 67 port registers late at SS,
so the pass no longer moves registers. It moves leaf buffers instead (run
r41): the leaf buffer of late port registers takes its input from an
earlier net of the same tree, gated or not, within 40 um that has at most
12 loads and clocks no register itself, and the buffers that fed that leaf
alone are removed. The one new load keeps the earlier net's slew, which the
registers of r39 did not; in r41 four leaves on a net that also clocked
output registers took one of them to 64.8 ps at TT, hence the last rule. On
r40's routes the input registers' leaves stood from 16 ps before the mean
to 46 ps after it, nearly alike at SS and FF in the sign-off run's clock
arrivals, and the skid buffer's data missed hold at FF on the latest of
them. The registers behind an input therefore aim 15 ps before the mean,
the others at most 30 ps after it, and a leaf moves no further than the
setup into its registers allows, with the delay of the hold buffers on
those paths added back, since the hold pass pads those paths again. In
r41 the pass took the port registers beyond the bound from 73 to 3. A
session that has changed nets leaves them out of the extraction that it
reads back, so that the estimator times them on Steiner trees, priced on
M5 for the clock. Read from the extraction, the nets that had gained a
leaf kept their old wires in r41, the moved registers read up to 62 ps
early, and the hold pass padded none of their data. The pass takes each
net's arrival from the timing before its moves and keeps the moves without
comparing its estimate before and after them. In r43 it put up to 11
leaves onto one upper net of the output stage's second gated clock, its
estimate grew from 379 port registers beyond the bound to 384 (worst 68.4
to 103.8 ps), and the sign-off run read 300 beyond at SS.

In r39 the tree's taps and the starts of its lines also put 33 SLVT
BUFx12f within 8 um of each other at one branch point of the spine,
where the static drop reached 2.49% against the top's 2%. A tap's new branch
buffers therefore stand apart along their branches' paths, 8 um from the tap
and 4 um more for each buffer before, up to 40 um, and a line starts from
its buffer. On r40's tree the most SLVT BUFx12f and BUFx16f of the taps and
lines in a square of 16 um fell from 32 to 22 (the builder's own buffers
near the root, 124 in such a square, are not moved).

Global routing puts the tree's vertical wires mostly on M5, whose
resistance is 1.6 times M6's: the lines down the spine had 20,452 of their
26,523 um on M5 in r40, each of their 90 um stages took 43 to 47 ps there
against 35 ps on the estimate, and the output stage's port registers came
out up to 80.5 ps late against a mean of 685.6 ps, where the tree's
estimate had put them within 45.5 ps of 608.1 ps. Two changes of the tree
stage were tried on r40's placement and judged on their global routes,
and neither was kept:

=================================== ================ ============ =================
Tree                                Mean at SS (ps), Setup at SS, Port registers
                                    tree / routes    routes (ps)  beyond 45.5 ps
=================================== ================ ============ =================
r40, wires priced on M6             608.1 / 685.6    -30.1        115 (97 late)
vertical wires priced on M5         664.8 / 706.4    -72.4        85 (82 late)
a port branch placed by its latest  605.7 / 677.5    -74.6        55 (43 late)
port register
=================================== ================ ============ =================

Both cost setup on the input's control paths (``prim_valid`` into the skid
buffer's count and write pointer), whose registers then sit earlier against
the reference. Clock nets kept to M6 and M7 did not route: the global router
still had overflow after its 30 extra iterations, then dropped the spacing
rule of the replay buffer's gated clocks and started again, and the trial
was stopped.

A tile needs its reset low for 4 cycles at its pins, because a gated stage
sees its first clock edge only after the enable flop and the gate wrapper's own
enable register have opened the gate.

Ports and budgets
-----------------

Every port is registered at its pins, inputs into a flop and outputs from a
flop. Three paths are exceptions, each inside its port's budget:

* The AHB address-phase inputs are decoded straight into the ``hreadyout``,
  ``hresp`` and address flops, because AHB-Lite needs ``hreadyout`` in the first
  data cycle to depend on the address phase.
* ``clip_ready`` acts directly on the next state of the clip output registers,
  so the port moves one vertex in every cycle in which valid and ready are
  high. A registered ``clip_ready`` would take a vertex twice or lose one.
* ``reissue_valid`` and ``reissue_last`` act directly on the next state of the
  ``reissue_ready`` register, so that ``reissue_ready`` is low in the cycle
  after the last transfer of an answer.

``prim_ready`` and ``reissue_ready`` come from flops, so the block keeps a
two-entry skid buffer behind each of them. Every driver outside is a BUFx4
(RVT) and every load 10 fF.

================= ==================== =========================== ===================
Interface         Edge                 Budget outside              Left inside
================= ==================== =========================== ===================
``prim_``         north                65% of 909 ps               318 ps
``rec_``          south                50% of 909 ps               454 ps
``clip_``         east, north end      45% of 909 ps               500 ps
``reissue_``      east, north end      45% of 909 ps               500 ps
``ahb_``          north                40% of 2 ns                 1.2 ns
``scan_``         north                50% of the shift clock      5 ns
================= ==================== =========================== ===================

The 318 ps of a primitive input covers the pin wire, its buffers and the
setup of the input flop. The 500 ps of ``clip_ready`` covers a buffer tree to
the about 100 clip output flops, their next-state multiplexers and the setup.
The 1.2 ns of the AHB address phase covers the decode into three flops.

A port budget counts from a reference register near the mean clock arrival,
and no common path is credited between the reference's clock and a port
register's. With 5% derates an input path therefore loses about a tenth of
the insertion delay at SS, the reference's clock being late and the input
register's early, and its hold check at FF loses the same share of the fast
corner's insertion the other way round. A hold buffer (BUFx2, RVT) takes
about 12 ps on the early paths at FF and 28 ps on the late paths at SS, so
each picosecond of hold bought at FF costs about 2.4 of setup at SS. In the
ECO of run r39 the hold repair put 11 buffers on the path from
``prim_y[15]`` to the input skid buffer, which had about 20 ps of setup
left, and took it to -177.9 ps. The ECO therefore takes out again, after
its hold repair, the hold buffers that it put on paths from the main clock's
data inputs alone, and those on paths that a register shares where the
setup through them is under 10 ps. Two such buffers, behind a gate of
``prim_valid`` and a register on the skid buffer's write enable, had taken
its setup to -83.9 ps on placement wires in r40's first hold pass. Each
input path that still misses hold is then padded at its own load pin, the
input of the last cell before its register, so that the buffers delay the
data and not the register's write enable, one BUFx2 at a time while the
setup through that pin keeps 10 ps. In r40 that padded 121 of 285 paths
with 184 buffers. What remained was the window itself, where a path's setup
at SS runs out before its hold at FF is met, and the skid buffer's registers
were clocked 43 to 46 ps after the mean at both corners. Since run r41 the
ECO's clock pass moves such leaves earlier (section Clocks, resets and
modes), the hold pass takes out the input paths' hold buffers of the
earlier round too, so that the padding starts from the clock that the
routes give, and the pads are SLVT BUFx2, which by their Liberty tables at
a light load give about 1.8 ps at SS for each picosecond at FF where the
RVT cell gives 2.1. The scan inputs are padded in the same way, since in
``func`` their paths to the chains' first scan inputs have half the main
clock's period, and the shift-mode hold buffers on them had set r40's worst
setup path.

``vps_tile`` has one clock and pins on its spine-facing edge only. Every tile
input is registered inside the tile except ``out_pop``, which comes from the
row's grant register and drives the queue's read logic directly. The next
record is thus at the tile's output flop in the cycle after a grant, and a tile
can be granted in consecutive cycles. The tile's port budgets are derived from
the top's paths and are checked by a flat timing run across both levels.

Floorplan
---------

The outline below has held since the floorplan of run r19, and the final
databases of r24 (tile) and r28 (top) have it.

============ ==================================================================
Item         Built
============ ==================================================================
Tile         107.082 x 105.030 um, core 102.762 x 102.870 um at 57.9%
             utilization
Columns      8 tiles each, rows 112.32 um apart, channels of 7.29 um
Spine        60.48 um between the columns
Bands        24.84 um south of the tiles, 50.49 um north of them
Top outline  276.804 x 968.760 um (0.268 mm2), core margin 1.08 um
Tile layers  signals M2 to M6, clock M4 to M6, supply straps M5 and M6, pins
             on M4 and M6
Top layers   signals M2 to M7, clock M4 to M7, supply straps M7 to M9, pins on
             M4 to M7, supply pins on M9
============ ==================================================================

The tile's outline follows from its cell area. Once its flip-flops are swapped
for scan flops, the synthesized tile (43,398 cells) covers 6,124.3 um2 of
cells, and at 58% utilization that needs 10,559 um2 of core. The core is drawn
square and rounded up to whole sites and rows, 1,903 sites of 0.054 um by 381
rows of 0.270 um, which gives 102.762 x 102.870 um at 57.9% (run r24). A
margin of 1.08 um on every side and a keep-out of 2.16 um along the pin edge,
which leaves M4 to M6 there to the pins' own wires, bring the tile to 107.082
x 105.030 um. The ECO of r24 raised the cell area to 7,101.5 um2 in the same
outline.

A tile's y lies on a grid of 8.64 um, the least common multiple of the rows
(0.27 um), the M4 tracks (0.048 um) and the M6 tracks (0.064 um), so that its
pins and straps fall on the top's tracks. The row pitch is the tile's height
rounded up to that grid, 13 x 8.64 = 112.32 um, which leaves channels of
7.29 um, within the limit of 10 um. Every tile pin faces the spine, so the
channels carry no signals, and keeping them short keeps each half of the spine
within the reach of one cycle. Rows of cells stop 2.16 um from a macro in x
and 3.78 um in y. The y halo is more than half a channel, so the channels hold
no rows, and no repair buffer can land where its nets would have to cross a
tile (run r22).

The spine carries about 1,100 wires south at its busiest cut: the two merged
record slots (2 x 371), the state load bus (194), the vertex bus (about 100)
and the per-row tokens, holds and grants. Its vertical layers M3, M5 and M7
give 64 tracks a micron (27.8, 20.8 and 15.6). With a tenth lost to straps
and half kept for local wiring that is about 28 a micron, so the wires need
40 um. The SRAMs need more. Two stack against the west side of the spine,
mirrored so that their pins face east, and the third sits against the east
side with its pins west. Each is 16.72 um wide and needs 13 um of pin room,
which takes 2 x (16.72 + 13) = 59.4 um. The spine is drawn at 60.48 um (1,120
sites). The block has no supply ring, because its M9 straps are its supply
pins, so each side keeps only the core margin, and the width is 1.08 +
107.082 + 60.48 + 107.082 + 1.08 = 276.804 um.

The south band takes the fan-out of the two record slots to 770 pins along the
whole south edge. About 300 wires cross each side of the spine's foot, which
needs 17 um of M4 and M6 at half use, and the band is set at 21.6 um. The
lowest row of tiles then starts on the 8.64 um grid at y 25.92 um, 24.84 um
above the core edge. The north band holds the two stacked SRAMs (2 x 21.6 um)
and three steps of the 2.16 um SRAM grid (rows and M4 tracks), one between
the two SRAMs and two below them for hold buffers and the cfg registers,
49.68 um in all. The core's top is rounded up to that grid, which leaves
50.49 um above the highest tile and a core of 3,580 rows. The height is 1.08 +
24.84 + 7 x 112.32 + 105.03 + 50.49 + 1.08 = 968.76 um.

The west column uses the tile as drawn and the east column mirrors it about
the y axis. Tile v sits in row v/2, counted from the north, in the west column
for even v and in the east column for odd v. The north band of the spine holds
the input registers, the replay buffer, the AHB slave, the state unit and the
SRAMs, and the clock, reset and test pins sit on the north edge between the
two SRAM stacks. The clipper ports sit on the east edge within the north band,
beside the replay buffer, because wires from the east edge cannot cross a
tile. The arbiter and the order queue sit at the middle of the spine, between
rows 3 and 4, as one placement group in an exclusive region, so the select
loop to every row stays short. The region spans
the spine less the macro halos (56.16 um) and is as tall as its cells need at
25% utilization, since at 35% global routing overflowed in it (run r16). The
registers that return the south rows' hold signals to the issue unit have a
region of the same kind just north of the arbiter's. Left to the placer, they
went beside the issue unit, 800 um from tile 15, and that wire made the worst
path of most clock trials of run r32. A region around the whole middle stage
of the broadcast bus drew the issue unit and the clipper's input registers
about 350 um south of their pins (run r35), so only the hold registers are
fenced. Each
row has its broadcast tap and its merge stage beside the tile pins. The record
path has no register at the rows: a tile's output flop launches into its row's
AND-OR logic, the north half (rows 0 to 3) merges into spine stage 1 at the
middle, and the south half merges with stage 1 into spine stage 2, which feeds
the output register. A north-row record thus takes three cycles from the
tile's pin to the output register, and the grants of the south rows leave one
cycle later so that both halves meet. Only the two merged slots run along the
spine, and the 6,100 record wires stop at their own rows.

The first estimate, made before synthesis, took 26,000 cells of about
0.148 um2 each (3,850 um2) at 58% utilization for a tile of 82 x 82 um, and a
spine of about 60 um, channels of up to 10 um and margins of about 23 um at
the sides for a supply ring and 17 um at the ends for a top of about 270 x
760 um. The tile came out larger (section Sizes at first synthesis).

Power and IR drop
-----------------

The tile's grid has M1 and M2 rails and M5 and M6 straps, and its supply pins
are the M6 straps. The top adds M7 straps that land on the tiles' M6 pins and
an M8 and M9 mesh, whose M9 straps are the block's supply pins. The static drop
of 3% is shared: 1% inside a tile and 2% from the M9 pins to the tile pins and
the top's own cells. The sign-off analysis runs at the typical supply of
0.70 V, where these are 7 mV and 14 mV. Each SRAM is taken as 2 mW for the IR
analysis. SLVT cells are held to 32% of all cells, counted over both levels.

The top's own cells sit in the spine, whose rows run 56.16 um between the tile
columns. Their M1 and M2 rails are 18 nm wide and rise to the M7 straps
through a via stack at each crossing, so a rail carries current only from a
cell to the nearest strap of its net. Along the rail the drop grows with the
square of that distance, while the M8 and M9 mesh adds little (about 1 mV on
average in run r28). In r28 the M7 pattern, which is regular over the whole
core, put a VDD strap just beyond the east end of the rows and the last one
inside 10.7 um from that end. The end read 20.1 mV (2.88%), against 6.5 mV in
the middle of the spine and 4.5 mV at the west end. The M7 pattern is
therefore centred on the spine's rows: six pairs of straps at the pitch of
10.8 um span 55.63 um, so each end of every row keeps a strap of each net
within 1.2 um.

Scan
----

Every flip-flop is on a scan chain, and each chain stays within one clock
domain. The tile has four chains, stitched by location after global placement
in a serpentine that starts and ends at the pin edge. The top has 65 chains.
Chains 0 to 63 are on ``clk``, one for each tile chain, and chain 64 holds the
105 flops of the ``hclk`` domain, linked from its ``scan_in`` pin by nearest
neighbour. Top chain k below 64 runs from its ``scan_in`` pin through a
short run of the top's own flops near the north edge, a lockup latch, chain
k mod 4 of tile k/4, another lockup latch and the top's flops back to its
``scan_out`` pin, so that every link is short and both ends sit near their
pins. With about 1,670 flops in a tile chain and about 9,000 top flops, a top
chain holds about 1,800 to 2,100 flops, under the limit of 2,500. The lockup
latch holds the launching side's value through the high phase of the clock,
which covers the skew between the tile's own tree and the top's. No chain ends
on the first stage of a synchronizer, whose captured value cannot be predicted.

Sign-off levels
---------------

Each level is signed off on its own, with its own configuration and locked
limits: ``vps_tile`` once for all sixteen instances, and ``vps_top`` with the
tiles as hard macros. The top's workload run prints the throughput as
``FIGURE records_per_clock``, which must reach 1.9.

Protocol models
---------------

The ordering, flush and bank protocol is checked in Murphi with rumur before
the RTL of those units is written. Two models cover it, each at the smallest
size at which requests collide, and both run in the ``model`` target of the
build.

================ ======================================================= ========== ========
Model            Size                                                    States     Run time
================ ======================================================= ========== ========
``vps_protocol`` 2 tiles, 4 triangles, replay depth 3, order queue 3,    3,015,785  55 s
                 2 record credits, answers of 0, 1 or 2 pieces
``vps_pipeline`` 2 tiles (north and south row), 3 triangles, 2 contexts, 3,886,647  136 s
                 2 banks, replay depth 3, 2 record credits, one AHB
                 write, answers of 0, 1 or 2 pieces
================ ======================================================= ========== ========

The run times are on 8 threads.

Message model
~~~~~~~~~~~~~

``vps_protocol`` describes the issue of triangles to the tiles, the status
tokens, the grants, the flush with its one-bit epoch, the clip request, the
answer (empty, one piece, or a piece that overflows again followed by a good
one), the issue of pieces and younger triangles, and the record credits. Every
queue is a FIFO whose items move at any time, and a message that a state does
not expect stops the run as an error. The source chooses for each triangle its
tag and what each tile decides (record, no record, overflow, or no tile
selected). A scoreboard checks that records arrive in primitive order, then
viewport order, with the pieces in place of the clipped triangle, that no
record of a clipped triangle, of a piece that overflowed again or of an old
epoch leaves, that the last flag closes every primitive, and that every
expected record leaves exactly once. A liveness property requires that every
run can still finish from every state, which covers deadlock and livelock.

The model passes. It fixed these points of the design:

* The arbiter loads a triangle's vector only when every selected tile's token
  is at the head of its status queue. An overflow token that arrives after a
  record of the same triangle has been granted cannot be undone.
* The flush goes to every tile whatever ``out_hold`` says. With the flush held
  back by ``out_hold`` the model deadlocks, because the held tile's queue holds
  records of the old epoch that are never granted.
* The pieces wait for the drain. Without it the model sends a piece while a
  token of the epoch before last is still on its way, and after the second
  flush that token is taken as current.
* A piece that overflows again has its records popped without being sent.
  Without the discard pops the next grant to that tile takes the piece's
  record in place of the next primitive's.

Pipeline model
~~~~~~~~~~~~~~

``vps_pipeline`` advances everything by one clock per step. It has the issue
unit, the broadcast bus with one spine stage to the south row, the tiles'
input registers, assembly, a two-stage pipeline, token register, record queue
and registered ``out_hold`` with its return through the row register and the
spine, the status queues, the order queue, the arbiter with its grant registers
and same-cycle vector load, the two context banks with valid, stale, context
and count, the context loads over the state load bus, the AHB write with its
clock crossing and landing, the load-versus-write priority rule, the flush, the
epoch, the drain count, the clip request and the answer behind a registered
``reissue_ready`` and its skid buffer. Only the stalls and bypasses that the
design states are present. The environment chooses in every cycle whether a
triangle arrives and of which kind, how many credits the rasterizer returns,
``clip_ready``, the clipper's transfers and answer, and the address phase of one
AHB write to either context.

Besides the scoreboard of the message model it checks the data rule: a tile
must read the bank that its triangle was bound to with the value checked at
binding, a triangle issued before the write lands must see the old value, one
issued after it or accepted after the OKAY the new one, a later triangle of a context
never sees an older value than an earlier one, and replayed triangles and
pieces see the value of the first issue. It also checks that no queue
overflows, that no tile receives more than two first vertices after
``out_hold`` rises, that no old token or order entry arrives after the drain,
that ``reissue_ready`` is high only while a clip is outstanding, and that the
credits are conserved. Deadlock freedom is checked from every state by running
a willing environment (a triangle whenever there is room, credits back at once,
the clipper always ready with an empty answer) until the run ends.

The model found three faults in the design as first written, each now fixed in
the model and in this plan:

#. A triangle accepted before a write's address phase saw the new value. A
   context-0 triangle T0 is accepted and its load into bank 0 starts. One cycle
   later T1, also of context 0, is accepted, and in the same cycle a write to
   context 0 has its address phase. T0 is issued from bank 0. The write reaches
   the main domain two cycles later, lands at once and marks bank 0 stale, while
   T1 still waits behind T0's three vertices. T1 then finds no valid bank,
   context 0 is loaded into bank 1 with the new word, and T1 sees it. The same
   happens when a triangle waits for a load, because a waiting write to its
   context lands first. The plan binds the state at first issue, so this is
   the intended behaviour, and the interface specification, section Order,
   now states the rule at first issue. The model checks that rule: a triangle
   issued after the write lands sees the new value, one issued before sees the
   old value, and one accepted after the OKAY always sees the new value. A
   write fence that lands a write only after every earlier triangle is bound
   was modelled and set aside.
#. ``reissue_ready`` stayed high for one cycle after the last transfer of an
   answer. With an empty answer taken in one cycle, the registered
   ``reissue_ready`` had been computed before the transfer was seen, so it was
   still high in the next cycle while no clip was outstanding. The fix feeds
   ``reissue_valid`` and ``reissue_last`` from the pins into the next state of
   ``reissue_ready``, a third exception to registering at the pins, within the
   500 ps of the port.
#. A drain count of 5 let an old token reach a status queue after the drain.
   The flush leaves the issue unit, passes the spine stage and the south row's
   tap and enters the tile's input register. In the cycle in which the tile
   takes the flush its token register still holds a token of the old epoch,
   which goes to the row register and is written into the status queue one
   cycle after a count of 5 has run out. The count is 6 in the model, and the
   design derives it as in section Ordering, clipping and replay.

The model also confirmed the review case on replayed triangles and pieces. With
the bank counts cleared by the flush, a write to context 0 during the clip of a
context-0 triangle marks its bank stale, a younger context-0 triangle reloads
that bank before the piece is issued, and the piece reads the new word. Holding
the counts across the flush removes it.

Decisions
~~~~~~~~~

The models needed these decisions, which the design follows:

* The issue unit starts only complete triangles, so a framing error never
  reaches a tile and a flush never waits for the source.
* A piece is counted in its bank from the transfer that brings it in.
* The arbiter's epoch toggles when it finds the clip, and the issue unit's
  when it sends the flush. Items issued between the two carry the old epoch and
  are dropped at the arbiter.
* A grant that leaves before the clip is found reaches its tile before the
  flush, because the flush needs at least the clip signal to the issue unit, the
  bus and the tile's input register, while ``out_pop`` takes one cycle from the
  arbiter. The message model makes the grant and the pop one step for this
  reason.
* The flush resets the issue unit's count of items in the order window, and a
  retirement signal that leaves in the cycle of the clip arrives before the
  flush.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has no contexts, banks or clock, and stands for ``out_hold``
by the room left in a tile. The pipeline model has two rows instead of eight,
a tile pipeline of two stages instead of about 16, a load of two words instead
of 16, one transfer for each clip request and each piece instead of three, a
triangle accepted in one cycle, grant and pop latencies that are equal for
both rows, one AHB write per run to the south viewport with a fixed crossing
of two cycles and the OKAY in the cycle after the landing, which is the
earliest and therefore the strictest point. It leaves out resets, framing
errors, the AHB read path, the record path's slots and the serial numbers.
Neither model checks the rate, which the workload run measures.

Sizes at first synthesis
------------------------

The first syntheses of the full RTL (Yosys, ASAP7 slow libraries, before scan
swap and placement buffering) gave these counts. The tile is about twice its
estimate and the top's own logic about half again as large as planned.

========================= ============ ====================================
Unit                      Plan (cells) First synthesis (cells)
========================= ============ ====================================
Transform, each of two    4,500        5,919 and 5,945
Edge setup                6,000        7,175
Bounding box and cull     2,500        947
State banks               1,000        960
Tile queues and control   7,500        6,961 (record queue) and the rest
                                       of the tile's own logic
Tile, flat netlist        26,000       52,901 (6,397 flip-flops), 43,398 after
                                       the timing changes of run r09
Top's own logic           22,000       34,767 (8,722 flip-flops)
========================= ============ ====================================

The record queue is larger than planned because ``out_hold`` must reserve an
entry for every triangle in the tile's pipeline, which gives eleven records of
367 bits. The difference between the unit sum and the flat tile count is
mostly the buffers and inverters that mapping adds for fanout. With one
transform unit a tile would save about 6,000 cells and halve the six-viewport
rate, below the required 1.9 records per clock, so ``TRANSFORM_UNITS`` stays at
2. At 58% utilization the tile of run r04 was about 112.5 x 112.6 um, and the
top outline that followed from it is 287.6 x 1037.9 um (0.30 mm2, run r06). The
tile of run r09 has a core of 102.8 x 102.9 um, so the next top floorplan
shrinks with it. The whole block, sixteen placed tiles and the top, was about
1.03 million placed cells with taps in run r06, and about 0.78 million with the
tile of run r09, against the 433,000 of the first estimate.

RTL freeze
----------

The RTL is frozen at commit 2379c00, whose last change gave the 105 ``hclk``
flops a scan chain of their own. With the tile at 58% utilization (107.082 x
105.030 um) the top's outline is 276.804 x 968.760 um, 0.268 mm2 (floorplan of
run r19). A later change to the RTL needs a reason from a report, a review or a
failing test, and is listed here with that reason.
