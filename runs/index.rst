Runs
====

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C) with
estimated wire parasitics, ideal clocks, scan flops, clock gates, 5% derates and
27 ps of setup uncertainty. Global routing and detailed routing have not been
run yet, so overflow and DRC count are not measured. Area is the placed cell
area without taps. Hold is with ideal clocks and before hold repair.

===== ===== ========== ========= ========== ========= ======== ========= ===========
Run   Level Stage      WNS (ps)  TNS (ns)   Hold (ps) Overflow DRC count Area (um2)
===== ===== ========== ========= ========== ========= ======== ========= ===========
r01   tile  placement  -287.2    -62.9      -7.3      not run  not run   6,848
r02   tile  placement  -205.0    -46.4      -7.3      not run  not run   6,854
r03   tile  placement  -158.2    -34.0      -7.3      not run  not run   6,822
r04   tile  placement  -114.4    -22.9      -7.3      not run  not run   7,852
r05   top   placement  -525.1    -72.6      -1.6      not run  not run   7,239
r06   top   placement  -1109.3   -78.4      -0.1      not run  not run   7,252
r07   tile  placement  -4.2      -0.011     -7.3      not run  not run   5,817
r08   tile  placement  -5.1      -0.009     -7.3      not run  not run   6,752
r09   tile  placement  +0.7      0.0        -7.3      not run  not run   6,187
===== ===== ========== ========= ========== ========= ======== ========= ===========

Records:

* :doc:`r01-r04-tile-placement` covers the tile's first four placements.
* :doc:`r05-r06-top-placement` covers the top's first two placements.
* :doc:`r07-r09-tile-timing` covers the RTL changes that closed the tile at
  placement.
