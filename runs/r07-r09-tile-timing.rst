Tile timing r07 to r09
======================

Run r04 left the tile at -114.4 ps with 330 failing endpoints. Grouped by
stage, the misses were the edge multiply (-114 ps), the bank selection into the
transform's partial products (-114 ps) and shift counts (-96 ps), the box empty
test (-58 ps), transform stage 2 (-50 ps), the edge constant (-34 ps) and
transform stage 4 (-9 ps). ABC relaxes every path of a stage up to its worst
one, so one deep path made whole stages map slowly, which is why so many
endpoints failed together.

======= ======================================================== ========= ========= ======== ============== ==========
Run     Change                                                    WNS (ps)  TNS (ps)  Failing  Placed cells   Scan flops
======= ======================================================== ========= ========= ======== ============== ==========
r04     as committed before                                       -114.4    -22,939   330      61,680         6,397
r07     transform stage 0 registers the bank-selected state;      -4.2      -11.0     7        40,181         6,607
        carry-save multiplier trees; rounding increment moved
        a stage later; parallel box compares
r08     zero and far-above flags and shift counts computed a      -5.1      -9.0      3        50,740         6,593
        stage earlier
r09     radix-4 Booth digits encoded in the stage before each     +0.7      0.0       0        43,232         6,670
        multiplier tree
======= ======================================================== ========= ========= ======== ============== ==========

The tile gained one cycle of latency, 12 cycles from vertex 0 at the input
register to the token, and the record queue keeps its 11 entries: a triangle is
counted for at most 23 cycles, so at one triangle every three clocks at most 8
are counted, under the ``out_hold`` threshold of 9. The worst path of r09 is the
head register of the record queue to ``out_data[223]`` (+0.7 ps, one inverter
against the 65% output budget); the edge multiply follows at +7.8 ps and the
transform tree at +25 ps::

      0.7      1  out_data[223]$_DFFE_PP_/QN               out_data[223]
      7.8     20  u_edge_setup.j_y_digits_q[3]$_DFF_P_/QN  u_edge_setup.constant_rows_q[87]$_DFF_P_/D

In r07 and r08 repair reached about +1 ps and detailed placement then took
about 5 ps, so r09 passed only because its paths started with margin. The
cells are 31.2% LVT, 68.3% RVT and 0.5% SLVT. Hold is -7.3 ps with ideal clocks
and was not repaired, and the tile was not routed. The transform was checked
against an exact reference on 900,000 random and 661 directed vectors, the edge
setup on 200,000 triangles, and the project's bench passed every run on the
changed RTL.
