make signoff on r43's layouts
=============================

``make signoff`` (``scripts/signoff.sh``) builds every level to GDS, runs the
sign-off command's whole run on each level and then the project's own
checks, one step each, and exits 0 only if every step passes. It was run
twice in a checkout whose build folder held run r43's stages (both levels
built from an empty build folder at commit cb85930; nothing that a stage
reads changed after it). The flow's content stamps matched, so the two
layout steps took seconds and every other step ran in full on r43's
layouts. Neither run is the whole run from an empty build folder that the
requirements ask for: that one would take about 7 hours here and was not
made.

How a sign-off step is judged
-----------------------------

The command exits 0 on SIGNOFF OPEN and SIGNOFF PARTIAL as well as on
SIGNOFF PASS, so the script judges a sign-off step by the command's last
line, which reads ``SIGNOFF <verdict> <name>[ (not signed off)]: <counts>``.
Up to commit e481868 the script compared that whole line with the bare
string ``SIGNOFF PASS``, which the command never prints, so every sign-off
step failed, the tile's SIGNOFF PASS included, and ``make signoff`` could
not exit 0. From commit 0c5b672 a step passes when the line's first word
is SIGNOFF and its second is PASS.

Before the runs, the script's ``step`` function was run on stand-in
commands that print earlier runs' own logs, and three made-up last lines
(not committed; the project keeps no tests of the sign-off checks):

- ``SIGNOFF PASS vps_tile: 26 passed; ...`` (the tile's r43 run): pass.
- ``SIGNOFF OPEN vps_top (not signed off): ...`` (the top's r43 run): FAIL.
- ``SIGNOFF PARTIAL vps_tile ...`` and ``SIGNOFF PARTIAL vps_top ...``
  (``--only timing`` runs): FAIL.
- ``SIGNOFF FAIL vps_tile ...`` (an older run of the tile): FAIL.
- made up: ``SIGNOFF ERROR ...``, ``SIGNOFF PASSED ...`` and an empty line:
  FAIL.

First run: the top's run beside the tile's
------------------------------------------

Commit 0c5b672, 8 threads, ``HANDOFF_RUN=r43``. The tile's sign-off run
passed and its step passed (2,108 s, 6.5 GB):

.. code-block:: none

   SIGNOFF PASS vps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's run ended SIGNOFF FAIL (3,577 s, 18.9 GB) on two checks that the
sign-off run of r43 had passed:

.. code-block:: none

   FAIL  levels       0 of 1 items passed, 0 s
           fail vps_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 54.386, recorded as 288.78 (within 5.78)

The top's run reads the tile's own run under ``build/signoff``: levels
needs its verdict on the same GDS, and power counts each tile copy with
that run's power. The script started the top's run as soon as the top's
layout step ended, beside the tile's run, which empties its folder first.
From an empty build folder the top's layout takes hours longer than the
tile's run, so the order held by chance; here both layouts were already
built, the two runs started together, and the top's run found no tile run.
The GDS was not the cause: its SHA-256 is the one that the tile's run
recorded. The flat
timing check, which also reads the tile run's parasitics, was stopped.
From commit 2f7746b the script waits for the tile's sign-off run and
checks before it starts the top's.

Second run
----------

Commit 2f7746b, 8 threads, ``HANDOFF_RUN=r43``, 6,311 s in all. 13 steps
passed and 2 failed (flat_timing, top_signoff), so the script exited 1 and
``make signoff`` failed.

============== ======= ======== ======== ======================================
Step           Verdict Time (s) Peak GB  Last line or figure
============== ======= ======== ======== ======================================
tile_layout    pass    2        0.0      stamps unchanged
top_layout     pass    2        0.0      stamps unchanged
tile_signoff   pass    1,519    6.5      SIGNOFF PASS vps_tile: 28 passed
tile_scan      pass    54       1.3
tile_floorplan pass    1        0.2
top_signoff    FAIL    3,106    18.9     SIGNOFF OPEN vps_top (not signed
                                         off): 28 passed; open: slack, clocks
flat_timing    FAIL    1,629    12.0     func setup -76.3 ps at SS, hold
                                         -54.1 ps at FF
top_scan       pass    197      2.9
top_floorplan  pass    3        0.2
four_state     pass    11       0.1
bench_bad      pass    393      2.5
slvt_share     pass    7        0.8
record_depth   pass    5        0.7
handoff        pass    711      1.8
views          pass    184      0.9
============== ======= ======== ======== ======================================

The top's run now passes levels ("build/signoff/vps_tile/report.json says
PASS") and record (power 288.78 mW, as recorded), and its
open items are r43's to the figure: setup -68.7 ps at SS, hold -58.8 /
-64.8 / -69.3 ps at SS / TT / FF in both modes, 300 / 359 / 368 of 1,280
port registers beyond 45.5 ps (worst rec_data1[291], 87.4 ps at SS), and
8 clock pins over 60 ps at TT (85.4 ps). The flat timing check gave r43's
figures too: 0 of 115,574 flops unclocked in either mode at either
corner, func setup -76.3 ps at SS (clip_ready into clip_x[9]), hold
-12.7 ps at SS and -54.1 ps at FF (scan_in[3] into the input skid
buffer), shift hold the same. Both failures stand in ``signoff/pending``.

Not run
-------

``make signoff`` from an empty build folder (about 7 hours). No layout was
run again, so no ECO script became unneeded.
