Zibaldone-VPS integration
=========================

``vps_top`` is the hard block of the viewport, scissor and guard-band setup
pipe in the raster engine. It holds sixteen hardened ``vps_tile`` instances in
two columns of eight beside a central spine, three 128 x 64 SRAMs and an
AHB-Lite slave, and it is built in ASAP7 for 1.10 GHz at the slow corner. This
document gives what the chip needs to place, supply, clock, reset and test the
block, and what it receives from the flow. Ports and protocols are defined in
the interface specification, and sizes and budgets are derived in the plan.

Figures of the top come from run r28 and figures of the tile from run r24,
except where a figure names a later run: r36, a top finished without its
ECO, r37, the same top with the flow's ECO, r39, the top with the tree of
SLVT cells and the flow's ECO, r40, that top rebuilt from its tree with the
ECO in two rounds, r41, r40's first route through the ECO's second round
again with the late port registers' leaves moved, or r43, both levels
rebuilt from an empty build folder, the latest whole sign-off run. None of
them passes the sign-off command at the top (r41: setup, hold,
port-register skew and one clock pin's slew; r43 the same classes, worse),
so the top's timing, power and IR-drop figures are to be updated from the
release run.

Corners are named as in the ASAP7 libraries: SS (0.63 V, 100 C), TT (0.70 V,
25 C) and FF (0.77 V, 0 C).

Outline
-------

The block is a rectangle of 276.804 x 968.760 um (0.268 mm2), with its origin
at the lower left and its long side running north to south. Its core is inset
by 1.08 um on every side. The outline has been the same since the floorplan of
r19 and was read from the database of r28. The plan, section Floorplan,
derives it.

=========== ==================================================================
Part        Position as drawn (um)
=========== ==================================================================
West tiles  x 1.080 to 108.162, as drawn (R0), even viewports
East tiles  x 168.642 to 275.724, mirrored about the y axis (MY), odd viewports
Tile rows   8 rows 112.32 um apart, from row 7 (viewports 14 and 15) at
            y 25.920 to row 0 (viewports 0 and 1) at y 812.160, each
            105.030 um high
Spine       x 108.162 to 168.642, with the three SRAMs at its north end
=========== ==================================================================

The block uses every layer from M1 to M9. Signals are routed on M2 to M7,
the supply mesh above the cells is on M7 to M9, and nothing is drawn on V9 or
Pad. The abstract blocks each layer that the block uses across the extent of
its shapes, so Pad is the only routing layer left free over it.

The pins and straps follow the preferred directions of their layers (M5, M7
and M9 vertical, M4 and M6 horizontal), so the block must never be turned by
90 degrees. Placed as drawn with its origin on a multiple of 8.64 um in x and
y, it keeps its signal pins on the chip's tracks and its edges on the chip's
sites and rows, since 8.64 um is a common multiple of the site (0.054 x
0.270 um) and of the pitches of the pin layers (0.048 um on M4 and M5,
0.064 um on M6 and M7). The outline is not a multiple of those pitches, so a
mirrored or turned block puts some of its pins off the chip's tracks.

Pins
----

Every signal pin is a stub of 0.200 um from the edge, 0.024 um wide on M4 and
M5 and 0.032 um wide on M6 and M7. Neighbouring pins alternate between the two
layers of their edge. Bits run in ascending order from west to east on the
north and south edges and from south to north on the east edge. Positions are
pin centres along the edge, measured on the database of r28. The west edge
has no pins.

===== ================================================= ======= =====================
Edge  Ports                                             Layers  Position (um)
===== ================================================= ======= =====================
north ``prim_ctx[2:0]``, ``prim_first``,                M5, M7  x 5.628 to 11.216
      ``prim_multicast``, ``prim_ready``
north ``prim_tag[15:0]``                                M5, M7  x 12.348 to 29.072
north ``prim_valid``                                    M5      x 30.204
north ``prim_x[31:0]``                                  M5, M7  x 31.312 to 65.916
north ``prim_y[31:0]``                                  M5, M7  x 67.024 to 101.628
north ``clk``                                           M5      x 125.964
north ``rst_n``, ``scan_en``, ``test_mode``             M7, M5  x 126.160 to 126.544
north ``scan_in[64:0]``                                 M5, M7  x 126.732 to 138.684
north ``scan_out[64:0]``                                M5, M7  x 138.832 to 150.800
north ``hclk``                                          M5      x 175.164
north ``hresetn``                                       M7      x 176.144
north ``ahb_haddr[11:0]``                               M5, M7  x 177.180 to 188.304
north ``ahb_hburst[2:0]``, ``ahb_hmastlock``,           M5, M7  x 189.324 to 196.368
      ``ahb_hprot[3:0]``
north ``ahb_hrdata[31:0]``                              M5, M7  x 197.388 to 228.752
north ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, M5, M7  x 229.740 to 237.852
      ``ahb_hsel``, ``ahb_hsize[2:0]``,
      ``ahb_htrans[1:0]``
north ``ahb_hwdata[31:0]``                              M5, M7  x 238.864 to 270.204
north ``ahb_hwrite``                                    M7      x 271.248
south ``rec_data0[382:0]``                              M5, M7  x 1.260 to 137.532
south ``rec_valid[1:0]``                                M5, M7  x 137.868 to 138.192
south ``rec_credit[1:0]``                               M5, M7  x 138.588 to 138.960
south ``rec_data1[382:0]``                              M5, M7  x 139.308 to 275.532
east  ``clip_ctx[2:0]``, ``clip_first``,                M4, M6  y 921.324 to 922.284
      ``clip_multicast``
east  ``clip_overflow[15:0]``                           M4, M6  y 922.512 to 926.124
east  ``clip_ready``                                    M6      y 926.352
east  ``clip_tag[15:0]``                                M4, M6  y 926.604 to 930.192
east  ``clip_valid``                                    M4      y 930.444
east  ``clip_x[31:0]``                                  M4, M6  y 930.704 to 938.172
east  ``clip_y[31:0]``                                  M4, M6  y 938.384 to 945.852
east  ``reissue_empty``, ``reissue_first``,             M4, M6  y 946.128 to 947.088
      ``reissue_last``, ``reissue_multicast``,
      ``reissue_ready``
east  ``reissue_tag[15:0]``                             M4, M6  y 947.292 to 950.928
east  ``reissue_valid``                                 M4      y 951.132
east  ``reissue_x[31:0]``                               M4, M6  y 951.376 to 958.860
east  ``reissue_y[31:0]``                               M4, M6  y 959.120 to 966.540
===== ================================================= ======= =====================

The clock, reset and test pins sit between the two SRAM stacks, and the east
pins lie above the tiles, in the north band.

Supply
------

The supply pins are the block's M9 straps. Each runs the height of the core,
from y 1.071 to 967.689 um, and each net has 13 straps at a pitch of 21.6 um.
Positions are read from the database of r28.

===== ===== ====== =========== =================================
Net   Layer Straps Width (um)  Centres (um)
===== ===== ====== =========== =================================
VSS   M9    13     1.600       x 6.480 + 21.6 k, k = 0 to 12
VDD   M9    13     1.600       x 9.680 + 21.6 k, k = 0 to 12
===== ===== ====== =========== =================================

Below them the block has M8 straps of 1.6 um every 21.6 um, M7 straps of
0.544 um every 10.8 um, which also land on the tiles' M6 straps, and M1 and M2
rails. The chip's grid lands on the straps from Pad through V9, which the
block leaves free, and every strap must be connected along its length.

The static drop is budgeted at 3% of the supply from the M9 straps down to
the cells: 1% inside a tile and 2% from the M9 straps to the tile pins and the
top's own cells (the plan, section Power and IR drop). The chip's own drop
from its supply to the straps is not part of it and must fit in what the
chip's total budget leaves after those 3%. The block's analysis holds every M9
strap at the supply along its whole length, so its figures hold only where
the chip's grid feeds each strap that evenly.

============ ====================== ======= =========================================
Level        Static drop            Share   Run
============ ====================== ======= =========================================
``vps_tile`` 0.48% (3.4 mV)         1%      r43, 14.65 mW
``vps_top``  VDD 1.11% (7.74 mV),   2%      r43, 288.8 mW; r39: 2.49% and 2.33% at a
             VSS 1.03% (7.24 mV)            cluster of clock buffers, since spread
============ ====================== ======= =========================================

Both analyses run at 0.70 V with the power of the workload below. In r28,
before the M7 straps were centred on the spine's rows, VDD dropped 2.88%
with its peak in the spine, at x 165.9 um and y 820.5 um.

Clocks
------

======== ================== =================================================
Port     Period             Domain
======== ================== =================================================
``clk``  909 ps (1.10 GHz)  everything except the AHB slave
``hclk`` 2.0 ns (500 MHz)   AHB slave and its side of the clock crossing,
                            asynchronous to ``clk``
======== ================== =================================================

The block's trees are built and balanced from its clock pins. The table gives
the insertion delay that the chip sees, as the arrival at the clock pins of
the top's registers and of the tiles after the edge at the block's clock
pin, driven by a BUFx4, in mode ``func`` of r43's sign-off run (r37, the
tree before the SLVT cells: 909.1 ps mean at SS).
The ``clk`` figures include the 128 lockup latches of the scan chains.

======== ====== ========= ============== ========== =========
Clock    Corner Sinks     Earliest (ps)  Mean (ps)  Latest
                                                    (ps)
======== ====== ========= ============== ========== =========
``clk``  SS     8,874     559.3          655.9      743.3
``clk``  TT     8,874     451.2          531.8      618.9
``clk``  FF     8,874     396.8          469.8      556.0
``hclk`` SS     105       56.0           62.7       72.3
``hclk`` TT     105       42.1           48.6       58.4
``hclk`` FF     105       35.1           41.8       52.0
======== ====== ========= ============== ========== =========

Every port budget counts from the mean arrival of its clock, so the chip's
tree must reach the ``clk`` pin 655.9 ps (SS) earlier than the neighbours'
registers that face the block's ports, and the ``hclk`` pin 62.7 ps earlier.
The budgets also assume every port register within 5% of the period (45.5 ps)
of the mean. In r41, 3 of the 1,288 port registers miss that at SS, TT and
FF, all late, and the worst (``rec_data1[335]``) is clocked at 722.8 ps,
59.6 ps after the mean (r40: 73, worst 56.9 ps). In r43, 300 miss it at SS
(368 at FF), most of them output registers, and the worst
(``rec_data1[291]``) is clocked 87.4 ps after a mean of 655.9 ps at SS.

The Liberty views carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on the clock pins, and they are written without a
driver on any pin and without derates. OpenSTA's model writer gives these
arcs the network delay to the sinks with the least and the most latency,
which at the top are tile clock pins, and so leaves out the tile's own tree
behind them (230 to 310 ps at SS in r37's views). The hand-off script writes
them again with the whole latency, the tiles' trees included, after checking
that each arc held the network delay that OpenSTA's latency report gives for
it. The views of r43 give these figures (rising edge). The
table above stops at the tiles' clock pins, while the arcs reach the tiles'
registers, so the latest figure of the arcs lies above the table's. The
tile's registers are clocked 234.4 to 311.1 ps after its pin in its own
sign-off run at SS (r24).

========= ======= ======================== ========================
Pin       Corner  min_clock_tree_path (ps) max_clock_tree_path (ps)
========= ======= ======================== ========================
top clk   slow    524.0                    833.6
top clk   typical 429.4                    687.4
top clk   fast    375.7                    607.6
top hclk  slow    42.4                     62.7
top hclk  typical 33.4                     52.8
top hclk  fast    28.8                     48.3
tile clk  slow    195.6                    284.1
tile clk  typical 148.7                    213.6
tile clk  fast    121.5                    172.8
========= ======= ======================== ========================

Ports and budgets
-----------------

Every port is registered at its pins, inputs into a flop and outputs from a
flop, except three paths that stay inside their port's budget: the AHB
address phase decoded into ``ahb_hreadyout``, ``ahb_hresp`` and the address
flops, ``clip_ready`` acting on the next state of the clip output registers,
and ``reissue_valid`` and ``reissue_last`` acting on the next state of
``reissue_ready`` (the plan, section Ports and budgets). The chip's side takes
the outside share of the period, counted from the mean clock arrival, and the
block the rest. The budgets assume a BUFx4_ASAP7_75t_R driving every input and
a load of 10 fF on every output.

===================================== ===== ======== ============== ======
Ports                                 Edge  Clock    Outside        Inside
===================================== ===== ======== ============== ======
``prim_*``                            north ``clk``  65% (590.9 ps) 318 ps
``rec_*``                             south ``clk``  50% (454.5 ps) 454 ps
``clip_*``, ``reissue_*``             east  ``clk``  45% (409.1 ps) 500 ps
``ahb_*``                             north ``hclk`` 40% (800 ps)   1.2 ns
``hresetn``                           north ``hclk`` 50% (1.0 ns)   1.0 ns
``scan_en``, ``test_mode``            north ``clk``  50% (454.5 ps) 454 ps
``scan_in[63:0]``, ``scan_out[63:0]`` north ``clk``  50% (454.5 ps) 454 ps
``scan_in[64]``, ``scan_out[64]``     north ``hclk`` 50% (1.0 ns)   1.0 ns
===================================== ===== ======== ============== ======

These figures are those of mode ``func``. In mode ``shift`` every port has
half the 10 ns tester period on either side. ``rst_n`` is asynchronous, and
its paths are given with the resets.

The rasterizer returns each credit 0 to 6 cycles after the cycle in which
``rec_valid`` showed its record, and the block's own part of the credit loop is
at most 10 cycles (the interface specification, section Rasterizer output).

Resets
------

Both resets are active low. ``rst_n`` is asserted and released asynchronously
and synchronized inside, in each domain. ``hresetn`` is released on a
rising edge of ``hclk``, as AHB-Lite requires. The two may overlap in any way.

=========== ========================================= ==========================================
Reset       Held low for at least                     Resets
=========== ========================================= ==========================================
``rst_n``   16 ``clk`` and 4 ``hclk`` cycles, with    the whole block, within 8 ``clk`` cycles
            both clocks running                       of falling (the AHB slave within 4
                                                      ``hclk`` cycles)
``hresetn`` 4 ``hclk`` and 8 ``clk`` cycles           the AHB slave and both sides of the clock
                                                      crossing, while the main domain and its
                                                      counters continue
=========== ========================================= ==========================================

The plan, section Clocks, resets and modes, derives these lengths, and the
interface specification, section Resets, states them with their effects and
bounds the release after ``rst_n`` rises. While the main domain is in reset,
``prim_ready``, ``reissue_ready``, ``rec_valid`` and ``clip_valid`` are low and
the AHB slave answers every access with ERROR.
The SRAM contents are kept, the tile banks become invalid, the credit count
returns to 32 and the counters are cleared.

The constraints bound ``rst_n`` to one ``clk`` period from the clock edge to
the two synchronizers, of which half is outside the block, and check no hold
on it. ``hresetn`` is an ``hclk`` input with half the ``hclk`` period outside.

Duties of the neighbours
------------------------

The block relies on its neighbours for the following. Each duty is stated in
the interface specification, in the section named.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Neighbour
     - Duty
     - Section
   * - Rasterizer
     - Keeps room for 32 records, since the block holds 32 record credits after
       reset and sends a record only against a credit. Never returns a credit
       that would take the count above 32.
     - Rasterizer output
   * - Rasterizer
     - Returns the credit of each record 0 to 6 cycles after the cycle in
       which ``rec_valid`` showed it, counted from the output register to the
       ``rec_credit`` pin. A longer return is legal but lowers the rate below
       two records per clock.
     - Rasterizer output
   * - Rasterizer
     - Clears its record buffer and credit return with ``rst_n`` before
       ``rst_n`` rises, and returns no credit for a record sent before the
       reset.
     - Resets
   * - Clipper
     - Answers every request, with pieces of three transfers each or with one
       empty transfer. The block keeps at most one request outstanding.
     - Clipper request, Reissue input
   * - Clipper
     - Returns piece vertices at least one pixel inside the guard band of every
       viewport that the piece's tag selects. A piece that still overflows is
       dropped whole and counted in CLIP_ERRORS.
     - Reissue input
   * - Clipper
     - Clears its request and answer state with ``rst_n`` before ``rst_n``
       rises, and sends no answer to a request made before the reset.
     - Resets
   * - Primitive source
     - Sends three transfers a triangle, the first with ``prim_first`` = 1,
       and holds valid and data until the transfer.
     - Conventions, Primitive input
   * - AHB-Lite master
     - Makes 32-bit aligned accesses. Other sizes and misaligned addresses get
       ERROR.
     - AHB-Lite slave
   * - Software
     - Writes the viewport state of a context before it is used, since the
       SRAMs are not reset.
     - Register map

Scan and test
-------------

In functional operation ``scan_en`` and ``test_mode`` are 0. ``test_mode`` opens
every clock gate, those of the idle tiles and of the SRAMs included, and
holds the test configuration. Every flip-flop of both levels is a scan flop.

============================ ======================================================= =====
Item                         Value                                                   Run
============================ ======================================================= =====
Ports                        ``scan_in[64:0]``, ``scan_out[64:0]``, ``scan_en``,     r28
                             ``test_mode``, all on the north edge
Chains                       65, chains 0 to 63 on ``clk``, chain 64 on ``hclk``     r28
Length                       1,731 to 2,026 flops on ``clk``, 105 on ``hclk``,       r28
                             limit 2,500
Chain k below 64             ``scan_in[k]``, top flops, a lockup latch, chain k mod  r28
                             4 of tile k/4, a lockup latch, top flops,
                             ``scan_out[k]``
Scan cells of the top        8,851 flops and 128 lockup latches                      r28
Chains of a tile             4, of 1,666 to 1,668 flops                              r24
Polarity                     31 of the 65 chains invert from ``scan_in`` to          r28
                             ``scan_out``
Shift simulation             65 of 65 chains pass on the final netlists              r28
============================ ======================================================= =====

In mode ``shift`` the tester holds ``scan_en``, ``test_mode``, ``rst_n`` and
``hresetn`` at 1. The shift constraints hold ``scan_en``, ``rst_n`` and
``hresetn`` at 1 and leave ``test_mode`` free, because OpenSTA passes no clock
edge through a clock gate whose test enable is a constant 1 and would leave
every flop behind a gate untimed. The mode runs both clocks from the tester at
100 MHz (10 ns), with the same uncertainty and derates as mode ``func``. Every
port is driven and sampled at half the tester period from the mean clock
arrival of its domain: ``hclk`` for the AHB pins, ``hresetn`` and chain 64,
``clk`` for the rest. The paths between ``clk`` and ``hclk`` end on data pins
that no flop takes while ``scan_en`` is high, so they are bound to one tester
period with no hold check.

Run r28 read setup at +4,059 ps in shift (SS). Its worst shift hold, -94.6 ps
at SS, was ``rst_n`` into its synchronizer, timed then as an input that
switches during shift. The figure is to be updated from the release run.

Power
-----

The power is that of the six-viewport workload of the testbench (bench run
``test=workload``, 3,882.8 ns), at TT on the extracted layout of r28. The total
is to be updated from the release run.

=================== =========== ===============================================
Part                Power (mW)  Basis
=================== =========== ===============================================
Top's own cells     44.8        r28, with 16.2 mW in its clock network
Tiles and SRAMs     240.8       r28, each tile at the power of its own run
                                (r24, 14.65 mW) whatever its share of the
                                workload, each SRAM at a set 2 mW
Total               285.7       r28, 1,109 nJ over the run
=================== =========== ===============================================

Estimates from the SRAM model
-----------------------------

The platform gives the SRAM ``fakeram7_128x64`` a Liberty view at TT only
(0.70 V, 25 C) and an abstract without layout. These results rest on it and
are estimates:

* Timing of every path into and out of the SRAMs at SS and FF, taken from the
  typical view with the memory's own delays derated by 10% instead of 5%.
* The SRAMs' power. Their view gives 0.16 mW each on the workload, with the
  SRAM clock gated to accesses (r28), and a free-running clock would cost
  about 3.1 mW each (the design review, DR-10). The power total and the IR
  analysis take a set 2 mW each.
* The static drop near the SRAMs in the north band, which rests on those
  2 mW.
* The layout. The GDS holds each SRAM as an empty cell named
  ``fakeram7_128x64``, which the chip replaces with the memory's own layout,
  so the block's DRC and LVS do not see inside it.
* The function. The testbench and the gate-level runs use a model that reads
  in one cycle and keeps its output through a write, and the memory that
  replaces it must behave the same.

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/vps_top/``
and ``build/handoff/vps_tile/``. The integrator gets, for each level:

* ``<level>.gds``, the finished layout. The top's holds the tile's layout and
  the three empty SRAM cells. The layout of r28 passed the sign-off command's
  LVS checks and its DRC deck, which ran on 544 of the die's 2,716 windows.
* ``<level>.lef``, the abstract, with the pins and the supply straps.
* ``<level>_slow.lib``, ``<level>_typical.lib`` and ``<level>_fast.lib``, the
  timing models of mode ``func``, each written in a session with its corner
  alone and without drivers on the ports, and for each corner an early model
  (``<level>_slow_early.lib`` and so on) for hold. Read the pair with
  ``read_liberty -max`` and ``read_liberty -min`` in OpenSTA, or as the
  maximum and minimum libraries of another timer. The early model differs
  only at the outputs, whose arcs it takes from the shortest paths.
* ``<level>.v``, the netlist without fill, tap and decap cells, and
  ``<level>_physical.v``, the netlist with them and with the supply
  connections. The top's netlists instantiate ``vps_tile`` and
  ``fakeram7_128x64``, so a flat analysis also needs the tile's folder and the
  SRAM's platform views.
* ``<level>_slow.spef``, ``<level>_typical.spef`` and ``<level>_fast.spef``.
  The platform has one extraction model, so the three hold the same
  extraction.
* ``<level>_func.sdc`` and ``<level>_shift.sdc``, the constraints as read on
  the extracted layout with the clock tree built, drivers and port budgets
  included.
* ``manifest.txt``, with the level, the run, the commit, the checksums of the
  database and the layout, and the size and checksum of every file.

``make check-views`` compares the top's Liberty with the block's own timing of
the same port paths on its netlist and SPEF, setup against the corner's
model and hold against its early model. On r43 it passes at every corner:
1,265 outputs and inputs compared for setup and 1,264 for hold, none more
than 5 ps from the block's own figure (r41 the same, r39: none more than
4.5 ps). On r37 77 outputs at SS (124 at
FF) had been more than the 5 ps tolerance out, by up to 24.6 ps at FF
(``rec_data1[72]``, 76.5 ps of wire after a BUFx12f). Their setup arcs were
optimistic, because the model lumps the wire behind a port's driver, and
repair had taken the port buffers of 460 of the 971 outputs and driven
them from up to 120 um away. The ECO now puts a buffer at the pin of every
output driven from more than 20 um away. On r36, before the early models,
hold was optimistic by up to 37.9 ps at SS (``prim_ready``), because the one
model took the late clock-to-output for hold too, and the early paths see
every cell's smallest pin capacitance, a quarter below its largest.
