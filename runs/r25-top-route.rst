Top routing r25
===============

Run r25 took the top from the clock tree of r23 through global routing without
overflow and into detailed routing, with the tile of r24. Detailed routing ran
out of memory with 30 violations left, so the top still has no routed
database, GDS or whole sign-off run. Placement and tree are those of r23, which were built on the tile's views
of r13. From global routing on, the top reads the tile's views of r24, which
carry the extracted wires for the first time. A clean build places the top and
builds its tree on the views of r24; r25 kept r23's placement and tree, which
take about 1.5 hours, and its figures are to be read with that in mind.

Global routing and repair
-------------------------

The first attempt repaired after a global route, with the timer on the routed
wires, as the tile does. Setup repair took 25 minutes and ended at -31.5 ps,
and hold repair then ran for 35 minutes without finishing its first pass. A
stack trace showed each hold buffer rerouting its nets in the global router::

    #5  grt::GlobalRouter::updateDirtyRoutes(bool)
    #6  est::EstimateParasitics::updateParasitics()
    #7  rsz::RepairHold::makeHoldDelay(...)

The top now repairs on placement wires and is routed once, after the repairs.
Repairing first and routing incrementally afterwards crashed in detailed
placement (signal 11 in ``grt::GlobalRouter::addDirtyNet``) after repairs
that the router had not followed.

Hold is repaired in each mode under that mode's own constraints. In the
functional constraints with ``scan_en`` free, the scan enable tree has half
of 909 ps for setup, so it took no hold buffer (r19 to r23 stopped with
RSZ-0064 on it). Under the shift constraints the same paths have the tester's
10 ns. The functional pass inserted 5,090 buffers and stopped at -85.9 ps on
input paths into skid registers that are clocked late, and the shift pass
inserted 469 and ended at +10.0 ps::

    final |  0 | 5090 | 0 | +0.2% | -85.883 | -8107.866 | u_input.u_skid.storage[1][45]$_DFFE_PP_/D
    final |  0 |  469 | 0 | +0.0% |  10.030 |     0.000 | u_arbiter.g_status[6].u_queue.write_ptr[0]$_SDFFE_PP0P_/SI

With five congestion passes the route ended with 59 overflows on one gcell
without vertical capacity beside the north SRAMs (GRT-0116). With thirty
passes, and a few overflows allowed to the detailed router, it ended clean
after thirteen::

    Total         12513391       3562672           28.47%             0 /  0 /  0

On the routed estimates the stage reported setup at -169.6 ps and hold at
-61.5 ps (fast corner). The worst setup paths run from ``prim_x`` into the
input skid registers, which are clocked 137 ps before the registers' mean,
through hold buffers that serve other skid registers clocked late.

Detailed routing
----------------

Detailed routing ran on 8 threads from the global route. The initial route
took 25 minutes and left 24,347 violations, and the first eight optimization
passes took them to 30, mostly spacing and shorts on M3 in the spine::

    initial 24,347   1: 6,584   2: 5,356   3: 328   4: 67   5: 34   6: 31   7: 30   8: 30

    Viol/Layer          M3     M4
    Metal Spacing       17      1
    Short               12      0

The router then started its stubborn-tiles pass, which enlarges the regions
that each thread rips up. It was down to 15 violations at 70% of the pass when
its memory grew from 28 GB to 48.5 GB, more than the machine has, and the
kernel killed it after 2 hours 19 minutes::

    Completing 70% with 15 violations.
    elapsed time = 00:15:03, memory = 47315.36 (MB).
    Out of memory: Killed process 21669 (openroad.bin) total-vm:49544660kB, anon-rss:48582440kB

The detailed router writes nothing before it ends, so the run left no routed
database. The next run of the top needs less memory in that pass: fewer
threads for detailed routing at the top, or the route ended after the eighth
pass and its last violations fixed by an ECO on the routed database.

The clock tree
--------------

The tree's root buffer sits at the middle of the spine, 447 um south of the
``clk`` pin, and repair drove that wire with nine buffers (230 ps). The
north half of the tree then runs back north, and the branches carry chains of
11 and 16 delay buffers that balance the gated branches. The registers' mean
latency is about 1,140 ps at the slow corner on routed estimates. Port
registers sit on both sides of the mean by more than the 45.5 ps bound, and
every port path then fails either setup or hold.

Traced on the global-route database with placement wires (mean 1,080 ps,
registers 950 to 1,124 ps), the extremes are the ends of the spine. The clock
gate of the south output registers (``u_output.g_gate[1]``, at y = 96 um)
hangs on a tap at the middle of the spine (y = 522 um) through eight wire
buffers, and its subtree reaches ``rec_data1[117]`` at 950 ps, 130 ps early.
The north clip skid registers (y = 932 um) arrive at 1,124 ps, 44 ps late.
The second balancing pass of r23 had moved that gate with the branch's own
delay measured where it stood, at the end of a long unbuffered wire::

    clock balance 2: u_output.g_gate\[1\].u_gate.u_icg from 1207.7 ps to tap delaybuf_67_clk at 496.3 ps, 464.4 um away, own delay 285.3 ps

Once its new input wire was buffered, the gate and its subtree took 138 ps
from the gate's clock pin (812.6 ps) to ``rec_data1[117]``, not 285 ps. A
trial of the tree stage on r23's placement (not kept) ran the slew repair
before a fifth and a sixth balancing pass and then held the tree's nets
untouched. Pass 5 then saw the gate at 1,019.1 ps, 59 ps early, so the later
passes of r23 had measured the branch before slew repair rebuffered its long
input wire. The trial halved the port-register skew but left the same hold
miss and more slow clock pins, because the held nets kept their slew::

    r23    port registers up to 123.2 ps off the mean, 348 beyond 45.5 ps; setup -77.3 ps; 6 clock pins over 60 ps
    trial  port registers up to  67.6 ps off the mean, 157 beyond 45.5 ps; setup -53.3 ps; 36 clock pins over 60 ps

The trial also moved the gate again with an own delay of 239.3 ps measured at
a slow input. A second trial measured each branch's own delay from its output
plus 30 ps for the cell and left the nets free. It ended at 147 port
registers beyond the bound, the worst 98.8 ps off, setup -79.3 ps and the
same 36 slow clock pins, so neither trial was kept. Both show that the slew
repair must come before the last balancing pass. The trunk along the spine should also have
taps at every row rather than one root at the sinks' centre, 447 um from the
pin.

.. image:: img/top_grt_r25.png
   :width: 120
   :alt: cells of the top after global routing in run r25, the spine between two columns of eight tiles

===== ===================== ========== ========== ========== ============ =================
Run   Stage                 Setup (ps) TNS (ns)   Hold (ps)  Overflow     Router violations
===== ===================== ========== ========== ========== ============ =================
r23   clock tree            -77.3      -6.4       -94.1      not run      not run
r25   global route          -169.6     -42.5      -61.5      0            not run
r25   detailed route        not timed  not timed  not timed  0            30, then killed
===== ===================== ========== ========== ========== ============ =================

Setup and hold of r23 are on placement wires at the slow corner, those of r25
on routed estimates (hold at the fast corner, -32.5 ps at the slow one).
