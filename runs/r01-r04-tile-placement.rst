Tile placements r01 to r04
==========================

The tile was synthesized, floorplanned at 58% utilization, given its M1 to M6
grid and placed with repair at the slow corner, four times while the RTL and
the repair settings changed. Every run missed 909 ps, and every worst path was
in the RTL's first transform stage or in the edge multipliers, not in wiring.

========= ========== ========== ========= =============================================
Run       WNS (ps)   TNS (ns)   Cells     What changed
========= ========== ========== ========= =============================================
r01       -287.2     -62.9      45,239    first full tile RTL, repair without Vt swaps
r02       -205.0     -46.4      45,239    repair in three rounds, the last two with SLVT
r03       -158.2     -34.0      about     tile RTL revised (queue and edge setup)
                                50,000
r04       -114.4     -22.9      52,901    tile RTL revised again (transform stage 1)
========= ========== ========== ========= =============================================

In r01 the worst paths ran from ``in_first_q`` through the bank selection into
``g_transform.u_transform_y.partial_low_q``, 37 cells deep::

  -287.2     37  in_first_q$_DFF_P_/QN   g_transform.u_transform_y.partial_low_q[31]$_DFF_P_/D

OpenROAD's repair reads the don't-use list once, so the flow now sizes and
buffers first without Vt swaps and then allows SLVT in two more rounds. That
moved the same path to -205 ps (r02) for 11% SLVT in the tile. In r03 and r04
the same cause remained, from ``in_bank_q``::

  -158.2     39  in_bank_q$_DFF_P_/QN    g_transform.u_transform_x.partial_low_q[24]$_DFF_P_/D

The bank multiplexer of the 192-bit state and its fanout to both transform
units sit in the same stage as the first partial products. In r04 three causes
limit the tile, each of about -85 to -119 ps: that bank selection into
transform stage 1, the four 24x12 products of ``vps_edge_setup`` (``k_y_q`` to
``jk_low_q``) with two adders in a row for the slope sum, and the scissor
selection into ``empty_q`` in ``vps_box_cull``. The fix is in the RTL: a stage
that registers the bank-selected state ahead of the products, an extra product
stage in the edge setup, and a registered scissor selection. r04 has 330
failing endpoints, 15.7% SLVT in the tile and 64.5% utilization after
placement. Hold was not repaired in these runs, and no run was routed.
