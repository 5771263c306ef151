Runs
====

Each row is one run of the flow. Setup is at the slow corner (SS, 0.63 V,
100 C) and hold at the fast corner, with 5% derates and 27 ps of setup
uncertainty, scan flops and clock gates in. Up to r09 and in r14 the wires are
estimated from placement and the clocks are ideal, with hold before repair.
From r10 the clock tree is built and propagated, and hold is after repair.
Figures of r13, r24, r33, r36's tile and the routed r26, r28, r36 and r37
come from the sign-off command's whole run on the extracted layout, as do
r39's. r36's top was finished without its ECO, r37 is that top with the
flow's ECO, and r39 is r38's routed top with the flow's ECO. r40's routed
row is the first detailed route after the ECO's round on the global routes,
from the ECO's own extraction, and its ECO row the sign-off run after the
second round. r41 is r40's first detailed route through the ECO's second
round again, with the late leaves moved, and its row the sign-off run.
r42 repeats that round with the read-back fix, and its row is the ECO's
own extraction.
r43 rebuilds both levels from an empty build folder, its tile row and its
top's ECO row from the sign-off runs, its top's routed row from the
second ECO round's extraction of the first round's route (setup before
the setup pass, hold before the hold pass), and its other top rows from
the stage reports.
r30's routed row comes from its ECO's own extraction, setup after the clock
pass and hold after the setup pass, and r38's from the flow's own extraction
of the routed top without its ECO. Area is the cell area without taps, fill
or decap.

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
r10   tile  global rt  -151.3    -46.5      not run   not run  not run   not run
r11   tile  global rt  -29.3     -0.47      +9.3      7        not run   not run
r12   tile  global rt  -56.1     -0.93      +6.4      5        not run   not run
r13   tile  routed     -6.2      -0.010     +2.4      0        0         6,939
r14   top   placement  +3.3      0.0        -8.8      not run  not run   6,944
r15   top   clock tree -444.7    -19.4      -302.0    not run  not run   not run
r16   top   global rt  not timed not timed  not timed 26       not run   not run
r17   top   placement  -0.3      -0.0005    -9.3      not run  not run   not run
r18   top   clock tree -156.5    -10.3      -228.0    not run  not run   not run
r19   top   placement  -28.9     -0.07      -8.9      not run  not run   not run
r19   top   clock tree -17.0     -10.7      -95.1     25,824   not run   not run
r20   top   placement  -20.8     -0.09      -8.8      not run  not run   not run
r21   top   placement  -20.8     -0.05      -8.8      not run  not run   not run
r22   top   placement  -13.7     -0.01      -8.9      not run  not run   not run
r22   top   clock tree -45.5     -0.35      -93.7     1,415    not run   not run
r23   top   placement  -9.7      -0.01      -9.6      not run  not run   not run
r23   top   clock tree -77.3     -6.4       -94.1     0        not run   not run
r24   tile  ECO        +9.9      0.0        +11.3     0        0         7,101.5
r25   top   global rt  -169.6    -42.5      -61.5     0        not run   not run
r25   top   detail rt  not timed not timed  not timed 0        30 *      not run
r26   top   clock tree -43.8     -2.7       -48.1     not run  not run   not run
r26   top   global rt  -118.3    -16.2      -54.9     0        not run   not run
r26   top   routed     -157.5    -31.0      -97.2     0        5         8,465.4
r27   top   clock tree -26.9     -0.15      -68.6     not run  not run   not run
r27   top   global rt  -249.0    -22.6      -50.6     0        not run   not run
r28   top   clock tree -26.9     -0.15      -52.5     not run  not run   not run
r28   top   global rt  -29.2     -0.08      -21.8     0        not run   not run
r28   top   routed     -88.5     -5.5       -45.7     0        1         8,685.2
r29   top   ECO        -123.4    -23.3      -39.7     0        1         not run
r30   top   clock tree -79.1     -5.5       -38.5     not run  not run   not run
r30   top   global rt  -119.1    -18.2      +2.8      0        not run   not run
r30   top   detail rt  -144.4    -22.6      -43.5     0        0         not run
r31a  top   clock tree -60.4     -3.4       -47.7     not run  not run   not run
r31b  top   clock tree -70.3     -4.4       -42.2     not run  not run   not run
r31d  top   clock tree -56.5     -2.1       -25.8     not run  not run   not run
r32c  top   clock tree -139.9    -0.42      -24.6     not run  not run   not run
r32f  top   clock tree -166.3    -2.2       -48.7     not run  not run   not run
r32h  top   clock tree -68.9     -2.3       -34.6     not run  not run   not run
r33   tile  ECO        +3.7      0.0        +10.1     0        0         7,101.5
r34   top   clock tree -41.8     -0.42      -49.3     not run  not run   not run
r34   top   global rt  -488.1    -34.2      +9.2      0        not run   not run
r34j  top   global rt  -146.6    -14.5      +9.4      0        not run   not run
r35   top   placement  -79.5     -4.8       +16.8     not run  not run   not run
r35b  top   placement  -27.8     -0.069     +17.8     not run  not run   not run
r35s  top   clock tree -129.7    -17.3      -28.2     not run  not run   not run
r36   tile  ECO        +3.7      0.0        +10.1     0        0         7,101.5
r36   top   placement  -12.6     -0.026     +18.6     not run  not run   not run
r36   top   clock tree -44.1     -1.5       -58.3     not run  not run   not run
r36   top   global rt  -157.0    -18.3      -3.2      0        not run   not run
r36   top   routed     -160.3    -20.3      -44.1     0        0         8,750.7
r37   top   ECO        -210.7    -28.1      -2.7      0        0         9,214.5
r38   top   clock tree -44.6     -0.49      -26.9     not run  not run   not run
r38   top   global rt  -132.3    -14.9      -5.3      0        not run   not run
r38   top   routed     -130.6    -21.7      -43.0     0        not run   not run
r39   top   ECO        -46.3     -1.3       -65.9     0        0         9,103.2
r40   top   clock tree -70.2     -0.50      -19.7     not run  not run   not run
r40   top   global rt  -30.1     -0.098     -43.0     0        not run   not run
r40   top   routed     -100.7    -5.1       -75.2     0        not run   not run
r40   top   ECO        -56.4     -0.85      -49.3     0        0         9,375.3
r41   top   ECO        -43.9     -0.67      -47.9     0        0         9,417.0
r42   top   ECO        -49.2     -0.57      -43.7     0        not run   not run
r43   tile  ECO        +10.5     0.0        +13.1     0        0         7,101.6
r43   top   clock tree -40.3     -0.79      -45.9     not run  not run   not run
r43   top   global rt  -43.3     -0.16      -53.7     not run  not run   not run
r43   top   routed     -73.0     -4.0       -64.3     0        not run   not run
r43   top   ECO        -68.7     -0.54      -69.3     0        0         9,442.6
===== ===== ========== ========= ========== ========= ======== ========= ===========

Records:

* :doc:`r01-r04-tile-placement` covers the tile's first four placements.
* :doc:`r05-r06-top-placement` covers the top's first two placements.
* :doc:`r07-r09-tile-timing` covers the RTL changes that closed the tile at
  placement.
* :doc:`r10-r13-tile-route` covers the tile's clock tree, routing and first
  whole sign-off run.
* :doc:`r14-r16-top-clock-tree` covers the top placed with the routed tile and
  its first clock tree, with a probe of global routing.
* :doc:`r17-r23-top-tree-and-fence` covers the top's rebuilt clock tree, the
  scan chain of the ``hclk`` flops and the cause of the congestion in the
  arbiter's fence. The overflow of r19, r22 and r23 comes from probes of
  three congestion passes.
* :doc:`r24-tile-eco` covers the ECO stage on the routed tile and its first
  whole sign-off run that passes.
* :doc:`r25-top-route` covers the top's global and detailed routing on the
  tree of r23, and the cause of its port-register skew. Its detailed routing
  (marked *) ran out of memory in its ninth pass with 30 violations left.
* :doc:`r26-top-rebuild` covers the top rebuilt on the tile's extracted
  views, the fixes to its clock tree, its detailed routing and its first
  whole sign-off run.
* :doc:`r27-top-grid-and-tile-clocks` covers a probe of narrower rail via
  stacks and buffered tile clock pins, taken to global routing.
* :doc:`r28-top-routed-repair` covers the top rebuilt with slew and setup
  repaired on its global routes and port buffers at its registered inputs,
  its detailed routing and whole sign-off run, and trials of hold repair on
  the global routes and of the tile's ECO script on the routed top.
* :doc:`r29-top-eco-full-reroute` covers the first ECO on the routed top,
  whose new route of the whole block made setup worse, and the incremental
  ECO that followed.
* :doc:`r30-top-closure-fixes` covers the top rebuilt with the SRAM spacing,
  the spine's M7 straps, the own-path rule of the clock tree, hold repair on
  the global routes and the incremental ECO's repair passes.
* :doc:`r31-top-clock-trials` covers four trials of the top's clock tree on
  r30's placement: SLVT buffers, clock nets on M6 and M7, and a trunk of its
  own down the spine, with the plan's target insertion delay. The trunk trial
  (r31c) was stopped before its reports.
* :doc:`r32-top-clock-trials` covers eight trials of the top's clock tree on a
  placement made for them: trunks of its own split by count, SLVT buffers, a
  bound on the length of a balance move and a pass for late port registers,
  against the flow's own tree, and the cause of their worst path.
* :doc:`r33-tile-eco-route-all` covers the tile rebuilt from an empty build
  folder, its ECO route with the unchanged wires kept, which could not clear
  826 violations, the ECO route of the whole tile that replaced it, and the
  whole sign-off run that passes.
* :doc:`r34-top-rebuild` covers the top rebuilt on r33's tile, its global
  route, whose hold repair on placement wires cost 440 ps of setup once
  routed, and the same stage without that repair (r34j).
* :doc:`r35-top-fence-trials` covers the top's fence and tree trials on tile
  views from the tile's global route: a fence around the bus's whole middle
  stage (r35), around its hold registers alone (r35b), and SLVT trees on M6
  (r35s, with the other trees in the record).
* :doc:`r36-top-hold-fence` covers both levels rebuilt from an empty build
  folder with the hold registers fenced and the handshake pins moved, the
  tile's whole sign-off run, and the top's stages.
* :doc:`r37-top-eco-route-all` covers the flow's ECO on r36's routed top,
  which now routes the whole top again, and the top's whole sign-off run on
  it.
* :doc:`r38-top-clock-distribution` covers the top's tree trials from SLVT
  cells with lines of their own for far branches, the tree of the flow that
  came of them, and its global route.
* :doc:`r39-top-eco-new-tree` covers r38's routed top through the flow's
  ECO, with the hold repair on both corners and off the data inputs, outputs
  buffered at their pins and a pass for late port registers, and the whole
  sign-off run on it.
* :doc:`r40-top-one-route` covers the top rebuilt from its tree with the ECO
  on the global routes, its single detailed route, the second ECO round on
  the detailed routes, two tree trials judged at global route, and the whole
  sign-off run.
* :doc:`r41-top-late-leaves` covers r40's first route through the ECO's
  second round again with the leaf buffers of late port registers moved onto
  earlier nets, its route and whole sign-off run, the stale parasitics
  that kept the hold pass from padding the moved registers' data, run r42
  with that fixed (ECO extraction only), and a trial of the tile's ECO on
  its global routes (t42), not kept.
* :doc:`r43-shift-test-mode` covers both levels rebuilt with ``test_mode``
  free in mode shift, the count of flops with a clock in shift before and
  after, the port buffer on the tile's ``test_mode``, and the tile's whole
  sign-off run.
* :doc:`r43-make-signoff` covers two runs of ``make signoff`` on r43's
  layouts: how a sign-off step is judged by the command's verdict, the
  top's run that started beside the tile's, and the run after the fix, step
  by step.
