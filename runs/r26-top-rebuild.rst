Top rebuild r26
===============

Run r26 rebuilt the top from its floorplan on the tile views of r24, which
carry the tile's extracted wires, with two changes to the clock tree stage and
detailed routing ended after its eighth pass.

Clock tree
----------

Two faults of r23's tree were fixed in the tree stage.

The SRAM clocks passed the smallest clock gate that the RTL instantiates, and
their clock pins saw 183 to 186 ps of slew at the typical corner. Right after
the tree is built, every gate whose loads see more than 50 ps is now swapped
for the gate of four times the drive. Four gates were swapped, the three SRAM
gates and one gate of the output registers::

    clock gate u_state.u_engine.u_offset_sram.u_clock_gate.u_icg: 185.4 ps at its loads, now ICGx4_ASAP7_75t_R

The balancing passes price a moved branch with the delay that it had where it
stood, and the slew repair that follows them buffers the long wires again, so
r23 left branches up to 130 ps early. After the slew repair, each branch whose
sinks are more than 15 ps early now gets buffers in front of its input, one
for every 20 ps of its shortfall, in three rounds measured on the rebuilt
tree. On the new placement the passes left only five branches early, the two
output gates among them::

    clock trim 1: u_output.g_gate\[1\].u_gate.u_icg at 852.9 ps, 1 buffers
    clock trim 1: target 887.6 ps, 4 branches, 4 buffers
    clock trim 2: target 889.9 ps, 1 branches, 1 buffers
    clock trim 3: target 890.0 ps, 0 branches, 0 buffers

The same stage was also run on r23's placement with the tile views of r24,
for comparison with r23 (not kept). Port registers are those on paths from and to ports,
with a bound of 45.5 ps from the mean at the slow corner:

======================= ========== ========== ========== ================ ==========================
Tree                    Setup (ps) TNS (ns)   Hold (ps)  Port registers   Clock pins over 60 ps
                                                         beyond the bound (typical)
======================= ========== ========== ========== ================ ==========================
r23                     -77.3      -6.4       -94.1      348 (123.2 ps)   6
r23 placement, new tree -79.6      -5.3       -89.5      16 (78.4 ps)     13
r26                     -43.8      -2.7       -48.1      9 (70.6 ps)      14
======================= ========== ========== ========== ================ ==========================

The stage's own summary counts each tile's clock pin twice (once as a block
pin and once among the register clock pins), so it printed 26 and 28 pins
for the last two rows. The pins still over the limit are the tile clock pins.
Each is driven from a buffer about 58 um away, the wire length up to which
the tree's repair leaves a clock net unbuffered, and the tile's pin now
carries 14.7 fF at typical since the views have the tile's wires::

    100.0 g_tile[5].u_tile/clk driver clock_tap_1_120 BUFx4_ASAP7_75t_L fanout 1 dist 51.6 um
     92.4 g_tile[15].u_tile/clk driver wire36306 BUFx16f_ASAP7_75t_SL fanout 1 dist 59.7 um

The remaining port registers beyond the bound are output registers of
``rec_data1`` and ``rec_data0`` inside the gated branches of the output
stage, up to 70.6 ps early, where the spread lies inside one gate's subtree.

Global routing
--------------

Global routing ended without overflow, with M3 the busiest layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1674951        336680           20.10%             0 /  0 /  0
    M3             3014097       1353740           44.91%             0 /  0 /  0
    M4             2418779        516389           21.35%             0 /  0 /  0
    M5             2259258        887097           39.26%             0 /  0 /  0
    Total         12521792       3552492           28.37%             0 /  0 /  0

The repairs before it, on placement
wires, left setup at -39.4 ps, and hold repair inserted 1,575 buffers in the
functional mode (ending at -36.2 ps) and 261 under the shift constraints
(+10.0 ps). On the routed estimates the stage reported setup at -118.3 ps and
hold at -54.9 ps at the fast corner (-22.0 ps at the slow one), with 28 slew
violations, up to 547 ps on ``clip_overflow_mask``. The worst setup path runs
from ``prim_valid`` into the input skid's write pointer, whose clock arrives
at 798.7 ps, while the input delay counts from the reference register that
the constraints take at the mean arrival, at 936.8 ps on the routed wires::

     0.9  936.8 ^ scan_lockup_out_40/CLK (DLLx2_ASAP7_75t_R)
   590.8 1527.7 ^ input external delay
           -118.3   slack (VIOLATED)

Detailed routing
----------------

Detailed routing on 8 threads took 2 hours 18 minutes and peaked at 34.4 GB.
With the route ended after iteration 8, the router still ran one pass on its
stubborn areas, which here came an iteration earlier than in r25, and it fit
in memory::

    initial 24,256   1: 6,383   2: 5,345   3: 367   4: 69   5: 30   6: 25   7: 25   8: 5

Four of the five violations are M3 spacing or shorts between signal nets and
the rails' via stacks in the north band (y 912 to 951 um), and one is M4
spacing at the scale SRAM's pins::

    violation type: Short
        srcs: net:_18758_ net:VSS
        bbox = (154.8720, 912.5830) - (154.8900, 912.6170) on Layer M3
    violation type: Metal Spacing
        srcs: inst:u_state.u_engine.u_scale_sram.u_macro net:u_state.u_engine.u_offset_sram.read_data\[0\]

Routed and extracted
--------------------

The finishing stage read back the extraction and reported setup at
-157.5 ps and hold at -97.2 ps at the fast corner (-84.4 ps at the slow one),
with -30.4 ns of setup TNS. The worst setup path is the south merge chain
of the record slots, from the first spine stage into the second, through four
AO221x1 gates that each drive a long wire of the south rows. Setup repair had
sized them on placement wires::

     2.0  889.6 ^ north_slot0[360]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
   116.0 1476.8 v _43991_/Y (AO221x1_ASAP7_75t_L)
   139.6 1650.7 v _43992_/Y (AO221x1_ASAP7_75t_L)
   156.6 1838.2 v _43993_/Y (AO221x1_ASAP7_75t_L)
     0.1 1673.1 ^ spine_slot0[360]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            -157.5   slack (VIOLATED)

The capturing register is also clocked 125 ps before the launching one. The
top has no ECO stage yet. Slew, setup and hold repair on the extracted
routed database, as the tile's ECO stage does, is the next step.

.. image:: img/top_route_r26.png
   :width: 120
   :alt: routed top of run r26, the spine between two columns of eight tiles

Sign-off run
------------

The top's first whole run of the sign-off command (``signoff run
signoff/vps_top.toml --record``, 8 cores) took 60 minutes, most of them in the DRC deck, and ended with SIGNOFF FAIL.
Several of its failures were pending rows of r25 under which nothing fails any
more, which have been removed. The
bench, coverage and mutants, gate-level simulation, equivalence with the
synthesized netlist, macros, grid, placement, antenna and the constraint
checks pass. What fails, with its cause:

======================= ====================================================================
Check                   Result and cause
======================= ====================================================================
slack                   setup -157.5 ps (SS), hold -97.2 ps (FF) in ``func``; hold
                        -765.3 ps in ``shift`` between ``hclk`` and ``clk``
clocks                  232 of 1,333 port registers beyond 45.5 ps at SS, worst 86.3 ps
electrical              58 pins over the 320 ps slew limit at SS (451.6 ps); ``rst_n``
                        without a port buffer
parasitics, power, ir   542 nets without full parasitics, all at port buffers whose
                        names carry bare brackets; the power run stopped on them
lvs                     ``vps_tile`` not drawn as in its library: the GDS merge gave
                        every kit cell that the tile uses each shape twice
rtl                     273 netlist registers named by synthesis have no RTL partner
equiv                   the tiles' ``scan_in`` pins, rewired by scan stitching
routing                 5 router violations (4 on M3 at the rails' via stacks, 1 on M4)
drc                     the deck found nothing beyond the rules that stock blocks
                        break, on 544 of 2,716 windows; its cell check fails as lvs does
======================= ====================================================================

The structure and crossings checks first failed on the lockup latches, the
AHB inputs that the slave ignores and the bridge's crossings, none of which
the configuration listed yet. With those listed they pass on the same
netlist (``--only structure,crossings,equiv``). The project's record-depth
check stopped at the lockup latches on the final netlist and was corrected to
end a trace there. The scan shift simulation passes all 65 chains of the
final netlists, and SLVT is 0.74% of all cells over both levels.

The flat timing run, with both netlists linked and each tile copy's
parasitics read, reads setup -168.2 ps at SS, on ``prim_valid`` into the input
skid's write pointer, and hold -97.2 ps at FF in ``func``, close to the top's
own run (-157.5 ps and -97.2 ps). In ``shift`` it reads hold -86.3 ps at SS.
Nine drivers are unannotated at each corner. The script first stopped on a
command that the installed OpenSTA lacks, and its bad input, a tile SPEF cut
off at its first net, failed for a syntax error and not for the missing
parasitics; both were corrected.

The fixes for the names of the port buffers, the shift constraints and the
tile clock pins are in the flow since this run, together with the probe of
r27. The GDS merge, register names in synthesis, the port buffer of
``rst_n`` and an ECO stage on the top's routed database are not done yet.
