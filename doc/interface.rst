Zibaldone-VPS interface
=======================

Zibaldone-VPS takes triangles in normalized device coordinates, one vertex per
clock, transforms each into the viewports that its tag selects, and sends up to
two 383-bit setup records per clock to the rasterizer. This document defines
what is seen at the ports and in the registers of ``vps_top`` and at the ports
of the hardened tile ``vps_tile``, fully enough to verify the block from it.
The architecture and its derivations are in the plan.

Conventions
-----------

All ports are active high unless their name ends in ``_n`` or is ``hresetn``.
A transfer on a valid/ready port happens at a rising edge of ``clk`` at which
both ``valid`` and ``ready`` are high. Once a valid is high it stays high, with
its data unchanged, until the transfer happens. A cycle is one period of
``clk`` unless ``hclk`` is named.

Ports of vps_top
----------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ======================================================
Port           Dir   Description
============== ===== ======================================================
clk            in    main clock, 1.10 GHz (909 ps)
rst_n          in    main reset, asynchronous assertion and release
hclk           in    AHB-Lite clock, 500 MHz, asynchronous to ``clk``
hresetn        in    AHB-Lite reset, released on a rising edge of ``hclk``
scan_en        in    scan shift enable
test_mode      in    opens every clock gate and holds the test configuration
scan_in[64:0]  in    scan chain inputs, chain 64 on ``hclk``
scan_out[64:0] out   scan chain outputs, chain 64 on ``hclk``
============== ===== ======================================================

``hclk`` may stop while no AHB access and no reset is under way.

In functional operation ``scan_en`` and ``test_mode`` are 0. Through scan
shift both are 1, and ``rst_n`` and ``hresetn`` are held high, so shift is
timed with both resets inactive.

Primitive input
~~~~~~~~~~~~~~~

============== ===== ======================================================
Port           Dir   Description
============== ===== ======================================================
prim_valid     in    a vertex is offered
prim_ready     out   the block takes the vertex; driven from a register
prim_first     in    this vertex is vertex 0 of a triangle
prim_x[31:0]   in    x in normalized device space, IEEE 754 binary32
prim_y[31:0]   in    y, binary32
prim_tag[15:0] in    viewport index (bits 3:0) or viewport mask
prim_multicast in    1: ``prim_tag`` is a mask, 0: ``prim_tag[3:0]`` is an index
prim_ctx[2:0]  in    viewport context
============== ===== ======================================================

A triangle is three transfers, the first with ``prim_first`` = 1. The tag,
multicast flag and context are taken from the first transfer and ignored on
the other two. With ``prim_multicast`` = 0, bits 15:4 of the tag are ignored. A
mask of zero selects no viewport, and the triangle produces no record.

Framing errors are handled as follows, and each increments the register
FRAME_ERRORS:

* A transfer with ``prim_first`` = 1 while vertex 1 or 2 is expected discards
  the incomplete triangle and starts a new one with this vertex.
* A transfer with ``prim_first`` = 0 while vertex 0 is expected is discarded.

A framing error is counted when its vertex leaves the input buffer, which may
be any number of cycles after its transfer.

``prim_ready`` can be low for any number of cycles. It is low while the main
domain is in reset and until the reset has left every register behind it.

Rasterizer output
~~~~~~~~~~~~~~~~~

================ ===== ====================================================
Port             Dir   Description
================ ===== ====================================================
rec_valid[1:0]   out   bit 0: slot 0 holds a record, bit 1: slot 1 holds one
rec_data0[382:0] out   record of slot 0
rec_data1[382:0] out   record of slot 1
rec_credit[1:0]  in    each bit that is high returns one record credit
================ ===== ====================================================

The output has no back-pressure. The block holds 32 record credits after
reset, spends one for every record that it sends, and gains one for each bit of
``rec_credit`` that is high in a cycle. It never sends a record without a
credit, so the rasterizer must have room for 32 records. ``rec_valid`` = 2'b10
never occurs. When both slots are valid, the record in slot 0 comes first in
the order below. The data of a slot that is not valid is zero. The credit
count can never exceed 32. A credit returned beyond that is an error of the
rasterizer, and its effect is not defined.

To sustain two records per clock, the rasterizer returns the credit for a
record 0 to 6 cycles after the cycle in which ``rec_valid`` showed that
record. This latency counts from the output register to the ``rec_credit``
pin, and the round trip inside the block adds at most 10 cycles.

Clipper request
~~~~~~~~~~~~~~~

=================== ===== =================================================
Port                Dir   Description
=================== ===== =================================================
clip_valid          out   a vertex of a clip request is offered
clip_ready          in    the clipper takes it
clip_first          out   vertex 0 of the request
clip_x[31:0]        out   x of the vertex as received on ``prim_x``
clip_y[31:0]        out   y as received on ``prim_y``
clip_tag[15:0]      out   tag as received
clip_multicast      out   multicast flag as received
clip_ctx[2:0]       out   context as received
clip_overflow[15:0] out   the viewports in which the triangle overflowed
=================== ===== =================================================

A request is three transfers. ``clip_tag``, ``clip_multicast``, ``clip_ctx`` and
``clip_overflow`` are constant over the three. ``clip_valid`` and the data come
from registers, and ``clip_ready`` acts on the next state of those registers in
the same cycle, so the port transfers one vertex in every cycle in which both
are high. At most one request is outstanding. While ``clip_valid`` is low, the
other ``clip_`` outputs are zero.

Reissue input
~~~~~~~~~~~~~

=================== ===== =================================================
Port                Dir   Description
=================== ===== =================================================
reissue_valid       in    a vertex of a piece, or an empty answer, is offered
reissue_ready       out   the block takes it; driven from a register
reissue_first       in    vertex 0 of a piece
reissue_last        in    the last transfer of the answer
reissue_empty       in    the answer holds no piece
reissue_x[31:0]     in    x of the vertex, binary32, normalized device space
reissue_y[31:0]     in    y
reissue_tag[15:0]   in    tag of the piece, taken with ``reissue_first``
reissue_multicast   in    multicast flag of the piece, taken with ``reissue_first``
=================== ===== =================================================

A clip is outstanding from the cycle after the third transfer of its request
until the transfer with ``reissue_last`` = 1 has been taken. ``reissue_ready`` is
high only while a clip is outstanding and the flush that it caused has drained.
It comes from a register whose next state takes ``reissue_valid`` and
``reissue_last`` straight from the pins, so it is low in the cycle after the
last transfer.
The clipper answers every request, in one of two forms:

* pieces: a sequence of pieces of three transfers each, the first of each with
  ``reissue_first`` = 1, and ``reissue_last`` = 1 on the third transfer of the
  last piece;
* an empty answer: a single transfer with ``reissue_empty`` = 1 and
  ``reissue_last`` = 1, whose other fields are ignored.

A piece takes the context and the state bank of the clipped triangle. Its
vertices must lie at least one pixel inside the guard band of every viewport
that its tag selects, in every such viewport. A piece that still overflows in
any selected viewport is dropped whole, without a further clip, and increments
CLIP_ERRORS. Together the pieces replace the clipped triangle in every viewport
that it selected, so the clipper normally returns pieces with the triangle's
own tag.

AHB-Lite slave
~~~~~~~~~~~~~~

================== ===== ==================================================
Port               Dir   Description
================== ===== ==================================================
ahb_hsel           in    slave select
ahb_haddr[11:0]    in    byte address
ahb_htrans[1:0]    in    IDLE, BUSY, NONSEQ or SEQ
ahb_hwrite         in    write
ahb_hsize[2:0]     in    transfer size; only 3'b010 (32 bits) is accepted
ahb_hburst[2:0]    in    ignored: every beat is an independent access
ahb_hprot[3:0]     in    ignored
ahb_hmastlock      in    ignored
ahb_hready         in    the bus's HREADY
ahb_hwdata[31:0]   in    write data, in the data phase
ahb_hreadyout      out   the slave's HREADYOUT
ahb_hresp          out   0 OKAY, 1 ERROR
ahb_hrdata[31:0]   out   read data
================== ===== ==================================================

An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high at a rising edge of ``hclk``. IDLE and BUSY transfers and unselected
cycles get a zero-wait OKAY. A taken access is answered as follows:

* ERROR, in the standard two cycles, if ``ahb_hsize`` is not 3'b010, if
  ``ahb_haddr[1:0]`` is not zero, or if the main domain is in reset as seen by
  the slave;
* otherwise wait states until the access has completed in the main domain,
  then OKAY. A read returns its data with the OKAY. A write is answered only
  after it has landed in the SRAM, so a write that got OKAY is visible to
  every triangle whose third transfer follows the OKAY.

The slave answers an access in the first ``hclk`` cycle after ``hresetn`` rises,
with wait states until its synchronized reset is released. A refused access
gets its ERROR at once, also in these cycles. ``ahb_hrdata`` is
zero except in the cycle that completes a read with OKAY.

Register map
~~~~~~~~~~~~

The viewport state of context c and viewport v is word ``c * 16 + v`` of each
SRAM, and ``ahb_haddr[9:3]`` selects that word.

=========== ============= ===== =========================================
Address     Name          Acc   Contents
=========== ============= ===== =========================================
0x000-0x3FF SCALE         RW    bit 2 = 0: scale x, bit 2 = 1: scale y (binary32)
0x400-0x7FF OFFSET        RW    bit 2 = 0: offset x, bit 2 = 1: offset y (binary32)
0x800-0xBFF SCISSOR       RW    bit 2 = 0: {y min, x min}, bit 2 = 1: {y max, x max}
0xC00       CLIP_ERRORS   RW    pieces dropped because they overflowed again
0xC04       FRAME_ERRORS  RW    framing errors on the primitive input
0xC08       BANK_STATUS   RO    state of the two tile banks
0xC0C-0xFFF reserved      RO    read as zero, writes are ignored
=========== ============= ===== =========================================

Scissor bounds are signed 16-bit whole pixels, inclusive, with x in bits 15:0
and y in bits 31:16 of each 32-bit half. The counters are 16 bits wide in bits
15:0, stop at 0xFFFF, and are cleared by any write. BANK_STATUS holds, for bank
b, valid in bit ``8b``, stale in bit ``8b + 1`` and the context in bits
``8b + 4`` to ``8b + 2``. The context field of an invalid bank is undefined.
A stale bank keeps its valid bit. After a main reset both banks are invalid,
and the first context to be used is loaded into bank 0. The SRAMs are not reset,
so state must be written before a context is used. A 32-bit write is a read-modify-write of the 64-bit
word.

Context loads and AHB accesses share the SRAMs. A load has priority, and an
AHB access waits for at most one load, except that a write to context c that
is waiting completes before a load of c starts.

Numbers
-------

Transform
~~~~~~~~~

Inputs, scale and offset are binary32. A subnormal operand is taken as zero.
For each vertex and viewport, each coordinate is

    q = RNE(256 * (x * scale + offset))

where the product and sum are exact real arithmetic and RNE rounds once to
the nearest integer, ties to even. The result is a signed 16.8 fixed-point
value, q / 256 pixels. The coordinate overflows if q < -2^23 or q > 2^23 - 1,
on the negative or the positive side by the sign of the exact sum. If x, scale
or offset is an infinity or a NaN, the coordinate overflows; its side is the
sign of ``x * scale`` (the XOR of the sign bits of x and scale) when x or scale
is not finite, and the sign of offset otherwise.

Edges
~~~~~

With vertex i at (X_i, Y_i) in units of 1/256 pixel, edge i has j = (i + 1)
mod 3 and k = (i + 2) mod 3, and

    A_i = Y_j - Y_k
    B_i = X_k - X_j
    C_i = X_j * Y_k - X_k * Y_j + 128 * (A_i + B_i)

A and B are 25-bit and C is 51-bit two's complement, all exact. C is the edge
function at the centre of pixel (0, 0), in units of 2^-16 square pixels, so the
edge function at the centre of pixel (p, r) is 256 * A_i * p + 256 * B_i * r + C_i.
The sum C_0 + C_1 + C_2 is twice the signed area in the same units.

Bounding box
~~~~~~~~~~~~

x min is the larger of floor(min(X_i) / 256) and the scissor's x min, and x max
is the smaller of floor(max(X_i) / 256) and the scissor's x max; y is alike. All
four are signed 16-bit whole pixels, inclusive. The box is empty if x min >
x max or y min > y max.

Decision
~~~~~~~~

Each selected viewport decides a triangle in this order:

#. If all three vertices overflow on the same side of the same axis, the
   triangle is trivially rejected: no record.
#. Otherwise, if any coordinate overflows, the triangle overflows the guard
   band in this viewport and goes to the clipper.
#. Otherwise, if C_0 + C_1 + C_2 = 0, it has zero area: no record.
#. Otherwise, if the box is empty, it is trivially rejected: no record.
#. Otherwise the viewport produces a record.

If any selected viewport overflows, no record of the triangle is sent, and the
triangle goes to the clipper with ``clip_overflow`` naming every viewport that
overflowed.

Record
------

============ ======= ===================================================
Bits         Width   Field
============ ======= ===================================================
24:0         25      A_0
49:25        25      B_0
100:50       51      C_0
201:101      101     edge 1, laid out as edge 0
302:202      101     edge 2
318:303      16      box x min
334:319      16      box y min
350:335      16      box x max
366:351      16      box y max
370:367      4       viewport index
373:371      3       context
381:374      8       serial number
382          1       last record of the primitive
============ ======= ===================================================

A primitive is a triangle taken on ``prim_*`` that is not clipped, or a piece.
The serial number counts, modulo 256 from 0 after reset, the primitives that
send at least one record. The last flag is set on the final record of each
primitive.

Order
-----

Records leave in primitive order and, within a primitive, in ascending
viewport order. A clipped triangle is replaced in this order by its pieces, in
the order in which they arrived, and no record of a younger triangle leaves
before the records of the last piece. Younger triangles that were in flight
when the clip was found are processed again and keep their place.

A triangle takes the state of its context from one of two banks, chosen
when it is first issued to the tiles. A triangle that selects no viewport
takes no bank. A triangle keeps its bank when it is processed again after a
clip, and its pieces use the same bank. A write that has landed
in the SRAM marks stale every bank that holds its context or is being loaded
with it, and a stale bank serves only the triangles that had chosen it before.
As seen at the ports:

* a triangle whose third transfer on ``prim_*`` follows the OKAY of a write
  sees the new value;
* a triangle whose third transfer came earlier sees the old or the new value,
  and once one triangle of a context has seen the new value, every later
  triangle of that context does;
* the pieces of a clipped triangle see the value that the triangle saw, so a
  write whose address phase follows the clip request is not seen by them.

Resets
------

``rst_n`` must be held low for at least 16 ``clk`` cycles and at least 4 ``hclk``
cycles, with both clocks running. ``hresetn`` must be held low for at least 4
``hclk`` cycles and at least 8 ``clk`` cycles. The two resets may overlap in any
way.

The reset reaches the registers through a synchronizer of three stages and a
register tree. Counting the rising edges of ``clk`` after ``rst_n`` falls,
``prim_ready``, ``reissue_ready`` and ``clip_valid`` are low from the 6th edge
and ``rec_valid`` from the 7th. The assertion is asynchronous, so the edge
depends on where ``rst_n`` falls within the cycle: a fall that meets the
synchronizer's setup time is taken at the next edge, and one within its setup
and hold window may be taken only at the edge after. Each output can therefore
fall one edge later, and the reset takes effect by the 8th edge at the latest.
Before its edge an output keeps its function, so a record shown on
``rec_valid`` is a valid record and ``clip_valid`` does not fall before its
vertex is taken. From its edge, and until the block has released the reset from
every register behind it after ``rst_n`` rises, each of the four outputs is
low. The AHB slave sees the main reset through its own synchronizer, at most 4
``hclk`` cycles after ``rst_n`` falls, and from then until it sees the release
every access is answered with ERROR, including one that is in its wait states.
A write answered so in its wait states may or may not have landed in the
SRAM. The SRAM contents are kept, the tile banks become invalid, the credit
count returns to 32 and the counters are cleared.

Counting the first rising edge after ``rst_n`` rises as the 1st,
``prim_ready`` rises at the 17th edge of ``clk``, or at the 18th for a rise
within the synchronizer's setup and hold window. With both clocks at their
stated periods, the slave stops answering ERROR for the reset from the 6th
edge of ``hclk`` on.

``rst_n`` also resets the rasterizer's record buffer and credit return and the
clipper's request and answer state, which must be clear before ``rst_n`` rises.
No credit for a record sent before the reset is returned after it, and no
answer to a request made before it arrives. The primitive source need not be
reset by ``rst_n``. After the reset the block expects vertex 0, so the rest of
a triangle cut by the reset is discarded as framing errors.

A reset of ``hresetn`` alone resets the AHB slave and both sides of the clock
crossing. An access that the main domain has already taken from the crossing
completes in the SRAM and its answer is discarded; accesses still in the
crossing are discarded. The main domain, its counters and its traffic
continue.

Ports of vps_tile
-----------------

The tile has one clock, ``clk``, and a synchronous reset ``rst_n`` that the top
distributes from registers. Every input is registered inside the tile except
``out_pop``. Every output comes from a register.

====================== ===== ============================================
Port                   Dir   Description
====================== ===== ============================================
clk                    in    main clock
rst_n                  in    synchronous reset, low for at least 4 cycles
scan_en, test_mode     in    as at the top
scan_in[3:0]           in    scan chain inputs
scan_out[3:0]          out   scan chain outputs
in_valid               in    a vertex for this tile
in_first               in    vertex 0 of a triangle
in_bank                in    state bank of the triangle, with ``in_first``
in_x[31:0], in_y[31:0] in    vertex, binary32
flush                  in    discard every triangle and record, toggle the epoch
cfg_valid              in    write ``cfg_data`` into bank ``cfg_bank``
cfg_bank               in    bank to write
cfg_data[191:0]        in    scale x, scale y, offset x, offset y, scissor
out_token_valid        out   one status token for each triangle, in order
out_token[1:0]         out   0 no record, 1 record, 2 overflow
out_token_epoch        out   the tile's epoch when the token was made
out_hold               out   the tile can take no further triangle
out_data[366:0]        out   the oldest record not yet taken
out_pop                in    the record on ``out_data`` is taken in this cycle
====================== ===== ============================================

``cfg_data`` holds scale x in bits 31:0, scale y in 63:32, offset x in 95:64,
offset y in 127:96 and the scissor word in 191:128, as in the SRAMs. The three
vertices of a triangle arrive in consecutive or separate cycles, in order, with
``in_valid`` high. ``flush`` arrives behind the last vertex of the old epoch
and applies to everything that arrived before it. The tile takes ``flush`` at
the rising edge at which it is high, and a token made before that edge can
still leave in the following cycle with the old epoch. Every later token
carries the new epoch. A record is on ``out_data`` no later than the cycle in
which its token is on ``out_token_valid``. While ``out_pop`` is high the record
on ``out_data`` is taken, and the next record is on ``out_data`` in the
following cycle. The top grants a record only after its token, and the tile may
receive the first vertices of at most two more triangles after ``out_hold`` is
first high at its pins.
