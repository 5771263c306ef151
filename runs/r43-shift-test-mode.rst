Both levels rebuilt with test_mode free in shift r43
====================================================

Run r43 rebuilds both levels from an empty build folder under make on 8
threads, with the shift constraints of commit 3e734f9. Until then both
levels' shift SDCs held ``test_mode`` at 1. OpenSTA passes no rising edge
through a clock gate whose test enable is a constant 1, so in plain OpenSTA
every flop behind a gate had no clock in mode ``shift``. The constraints now
leave ``test_mode`` free, the flow's hold repairs and the hand-off lose the
lines that unset the case for them, and the flat timing check fails on a
flop without its active clock edge.

Scan flops with a clock in shift
--------------------------------

Counted with the flat timing check's test (the clock pin's arrival of the
edge that the flop takes) in OpenSTA at SS, on the tile's first detailed
route and on both levels linked flat at the top's clock tree of this run
(the tile's final netlist in every copy):

==================================== ================ ================
Netlist                              ``test_mode`` 1  ``test_mode`` free
==================================== ================ ================
tile, flops with a clock             718 of 6,670     6,670 of 6,670
tile, scan inputs with a hold check  205 of 6,670     6,670 of 6,670
flat, flops with a clock             14,248 of        115,574 of
                                     115,574          115,574
flat, scan inputs with a hold check  5,523 of         115,571 of
                                     115,571          115,571
==================================== ================ ================

The three edge-triggered cells without a scan input are the SRAMs.

The sign-off command's own timing runs are another matter. They read the
kit's sequential Liberty from a copy of their own (why that copy passes the
gated clock was not looked into), and the shift run of the tile with the constraints of commit 5fe7be0 (``--only timing``, out folder
of its own) gave a hold slack at every one of the 6,670 scan inputs, as the
run with the new constraints does. The tile's shift figures are the same in
both:

============== ============= =============
Shift, tile    Before        After
============== ============= =============
Hold at SS     +31.4 ps      +31.4 ps
Hold at TT     +20.8 ps      +20.8 ps
Hold at FF     +10.1 ps      +10.1 ps
Setup at SS    +4,333.6 ps   +4,333.6 ps
Endpoints with 13,746        13,776
a hold slack
============== ============= =============

The 30 more endpoints are the clock gates' test enables, now timed from the
``test_mode`` pin. The top's earlier shift figures (r41) came from the same
command and were not read again with the old constraints; the flat timing
check's shift figures of r41 timed only the flops on the free clock.

Tile
----

The tile took 6,112 s from synthesis to its views at 15.7 GB (route
2,025 s, the ECO's route about the same), and its ECO's own extraction gave
r33's figures exactly: setup +3.7 ps at SS, hold +10.1 ps at FF.
``make signoff``'s sign-off step of the tile (1,727 s on 4 jobs) ended
SIGNOFF FAIL on two checks:

.. code-block:: none

   FAIL  electrical   12 of 13 items passed, 405 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: test_mode
   FAIL  record       15 of 16 items passed, 0 s
           fail exceptions: 3, recorded as 4 (within 0.02)

Free in shift, ``test_mode`` is a port that switches, and in the tile it
reached the clock gates' test enables directly. The flow's port buffering
counted a clock gate as a register and passed the pin over; from commit
34cfc8b a clock gate counts as logic, and the tile's ECO was run again from
its first detailed route (the ECO's setup pass: ``port buffers: 4 added
(out_pop, scan_out[1], scan_out[3], test_mode)``). The record check compares
with the figures recorded by the last run with ``--record``, which counted
the case on ``test_mode`` as a fourth exception.

The tile's ECO again, its route and finish took 46 minutes. Its own
extraction reads setup +10.5 ps at SS and hold +12.4 ps at FF. The sign-off
command's whole run with ``--record`` (``build/signoff/vps_tile``, 4 jobs)
then passed:

.. code-block:: none

   figures: ... cell_area_um2=7101.6 wire_length_um=2.3738e+05 power_mw=14.649
   period_ns=0.909 setup_slack_ns=0.010502 hold_slack_ns=0.013118
   timed_endpoints=27522 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS vps_tile: 26 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults, record

Shift reads hold +33.2 ps at SS, +20.5 ps at TT and +13.1 ps at FF, and
setup +4,329.5 ps at SS. Static IR drop is 0.48% (3.39 mV), with no router
or DRC violation.

============================ ============== ==============
Tile                         r36 (as r33)   r43
============================ ============== ==============
Setup at SS                  +3.7 ps        +10.5 ps
Hold at FF                   +10.1 ps       +13.1 ps
Cell area                    7,101.5 um2    7,101.6 um2
Power                        14.7 mW        14.6 mW
Exceptions                   4              3
Verdict                      SIGNOFF PASS   SIGNOFF PASS
============================ ============== ==============

The tile's picture is ``runs/img/tile_route_r43.png``.

Top
---

The top's synthesis, floorplan, grid, placement, tree and global route
repeated r40's figures (tree: setup -70.2 ps at SS, hold -19.7 ps at FF;
global route: setup -30.1 ps, hold -43.0 ps at FF), with the global route
in 370 s. It was stopped in the ECO's first round when the tile's fix
changed the tile's views, and started again from global placement on the
new views.

On the new views the top took floorplan to global route in 1,667 s
(tree 800 s, global route 415 s) and reads:

============================ =========================== ===========================
Stage, estimated wires       r40                         r43
============================ =========================== ===========================
Tree                         -70.2 ps setup, -19.7 ps    -40.3 ps setup, -45.9 ps
                             hold at FF                  hold at FF
Global route                 -30.1 ps setup, -43.0 ps    -43.3 ps setup, -53.7 ps
                             hold at FF                  hold at FF
ECO on the global routes,    not kept                    -28.3 ps setup, -44.3 ps
after its hold pass                                      hold at FF (177 endpoints)
============================ =========================== ===========================

The ECO's clock pass found 79 port registers beyond 45.5 ps (77 late,
worst 51.5 ps) on the global routes. The route of the first round was
running when this record was written, and the second round, the finish and
the top's sign-off run were not reached in this session; with the first
round a make stage of its own (commit edcb75d), ``make final-top`` goes on
from its routes. No figure of the top's shift timing with the new
constraints exists yet, and the project's flat timing check, with its new
count, has not been run on a finished top, so its failure on the bad case
(``check-flat-timing-bad``, the shift constraints with ``test_mode`` at 1)
has not been seen either.
