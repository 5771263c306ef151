Top placements r05 and r06
==========================

The top was placed with the tile as a macro, read from its abstract LEF and its
slow Liberty, written from the placed tile of r04. The floorplan follows the
plan: two columns of eight tiles, the left column as drawn and the right one
mirrored, a spine of 60.48 um, channels of 8.37 um, a north band of 51.57 um
with the three SRAMs and a south band of 24.84 um for the output stage. The
outline is 287.6 x 1037.9 um.

===== ========= ========= =================================================
Run   WNS (ps)  TNS (ns)  Worst path
===== ========= ========= =================================================
r05   -525.1    -72.6     ``rec_data1[376]`` to the SI pin of ``request_overflow[4]``
r06   -1109.3   -78.4     ``rec_data1[285]`` to ``scan_out[28]``
===== ========= ========= =================================================

Both worst figures come from scan. The flow repairs with ``scan_en`` free, so
the shift paths are timed at 909 ps too. In r05 the top's flops were joined to
the chains in vertical strips, which made links between flops far apart. In
r06 they were joined in bands by height, which made the links short but left
the last flop of some chains in the south band, 1 mm from its ``scan_out`` pin
on the north edge::

  -1109.3     18  rec_data1[285]$_DFF_P_/QN     scan_out[28]
   -438.4     10  scan_in[58]                   g_tile[14].u_tile/scan_in[2]

Shift mode runs at 100 MHz, so these paths matter only as long as the
functional constraints time them. The chains are to be ordered so that each
ends near its port, and the functional paths through SI are to be settled with
the stitching.

Without scan the worst functional paths of r06 are these:

* ``prim_first`` and ``prim_valid`` into ``accepted_seq`` and the skid buffer's
  storage enables in ``vps_input``: -287 ps, 10 to 11 cells. With 65% of the
  period outside, only 318 ps is left, so the inputs must be registered before
  any decision.
* ``g_row[1].u_row.emit1_q`` to ``north_slot1``: -283 ps, 11 cells. One emit
  register selects 371 bits, which then pass the four-row merge.
* arbiter state to ``bus_valid``, ``reissue_ready``, the clip skid count and the
  queue pointers: -165 to -48 ps, 19 to 24 cells deep.
* ``g_row[0].u_row.rst_n`` to the arbiter and merges: -117 ps, since synthesis
  merged their local reset registers with row 0's, 400 um away.
* ``rec_data`` to the output ports: -123 ps, from registers spread along the
  south edge.

The spine was 9.2% full, the north band 12.2% and the south band 3.4%. The
top's own cells are 61% LVT and 0.1% SLVT, and SLVT over both levels is 15.0%
of all cells. The grid (M7 straps on the tiles' M6 pins, M8 and M9 mesh)
connects every shape, but IR drop was not analysed, no clock tree was built and
nothing was routed.
