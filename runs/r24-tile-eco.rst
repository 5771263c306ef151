Tile ECO r24
============

The routed tile of r13 missed setup by 6.2 ps, left 39 to 45 SE pins over the
320 ps slew limit and had three ports without a buffer. Run r24 adds an ECO
stage on the routed database (``make eco-tile``, flow/eco.tcl) and takes the
tile to a whole sign-off run that passes every check.

The stage works one corner a session, as the sign-off command times them. The
setup pass loads the slow corner, buffers the three bare ports, splits every
scan enable net of more than 32 loads into groups along its longer side, each
behind a buffer, and repairs slew with a 30% margin and setup with a 10 ps
margin. The hold pass loads the fast corner and repairs hold with a 15 ps
margin, since flat timing reads hold inside a tile 4 to 6 ps worse than the
tile alone. Two check passes report each corner. Repairs time the changed nets
on Steiner trees, and the result is timed from the extraction, read back from
a written SPEF.

Two lighter ways of routing the changes failed first. An
incremental detailed route over the old wires drew every net that had guides
over its existing wire and grew to 1.1 million violations in its first
iteration. Incremental global routing left changed nets with guides that miss
their pins (332 open nets). The hold pass therefore destroys every signal wire
and routes the tile again from a fresh global route, which takes 35 minutes of
detailed routing on 8 threads and 17 GB.

Two faults of the flow came to light on the way. ``extract_parasitics``
annotates nothing in this OpenROAD, so a session that timed after it still
read placement estimates (+117 ps of setup where sign-off read -6.2 ps). The
stage reports of the finished layout and the tile's timing views were made
that way up to r13, so the top was built on views without wire parasitics.
The finishing stage and the views now write the SPEF and read it back. Also,
the port buffer step counted an output as bare when its net fed logic inside
as well as the port, and gave the new cells and nets names with unescaped
brackets, which a SPEF does not bring back. The ECO passes over outputs that a
buffer or an inverter drives, and escapes the names of its own port buffers.
The step as the top's placement uses it is unchanged.

Figures of the whole sign-off run on the finished tile::

    setup +9.9 ps (func, SS), hold +11.3 ps (FF)
    0 pins over the slew limit, 0 ports without a buffer
    53,540 cells, 7,101.5 um2 of cell area, 237,330 um of wire, 0 router violations
    power 14.65 mW on the workload; IR drop 0.48%

===== ==================== ========== ========== ============ =========== ==========
Run   Stage                Setup (ps) Hold (ps)  Slew misses  Cells       Area (um2)
===== ==================== ========== ========== ============ =========== ==========
r13   routed               -6.2       +2.4       39 to 45     51,401      6,939
r24   ECO, routed again    +9.9       +11.3      0            53,540      7,101.5
===== ==================== ========== ========== ============ =========== ==========

The hold pass inserted 2,026 buffers for its 15 ps margin, on top of the 6,699
that the clock tree's gated and free branches already cost (run r13). That
skew is open.
