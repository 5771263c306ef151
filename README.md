# Zibaldone-VPS

Zibaldone-VPS is the viewport, scissor and guard-band setup pipe of a GPU raster
engine. It takes triangles in normalized device coordinates at one vertex per
clock, transforms them into up to sixteen viewports of eight contexts, snaps
them to signed 16.8 fixed point, computes exact edge equations and a scissored
bounding box, and sends up to two 383-bit setup records per clock to the
rasterizer. Triangles that leave the guard band go to the clipper, and their
pieces come back through the same tiles. The block is built in ASAP7 for
1.10 GHz at the slow corner as sixteen hardened tiles (`vps_tile`) around a
spine (`vps_top`) with three SRAMs and an AHB-Lite slave for the viewport state.

<img src="runs/img/tile_route_r33.png" alt="routed tile, run r33" width="160">

The design is **not signed off**. The tile passes a whole run of the
sign-off command (SIGNOFF PASS, run r36, the same figures as r33). The top
does not: run r39 took the top with its tree of SLVT cells (commit bec9b22,
mean insertion at SS 663.6 ps against 909.1 ps before) through the flow's
ECO, whose hold repair now sees the slow corner and leaves the main clock's
data inputs alone. Its whole sign-off run reads setup -46.3 ps at SS
(r37: -210.7 ps), but fails hold (-65.9 ps at FF, the input paths and the
output stage), the port-register bound (67 registers), clock-pin slew at
the output stage and static IR drop (2.49%) at a cluster of clock buffers,
each listed in `signoff/pending` with its figure and cause. Routing, DRC,
LVS and the electrical checks pass. The RTL is frozen at commit 2379c00.

<img src="runs/img/top_route_r39.png" alt="routed top, run r39" width="90">

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained six-viewport workload | at least 1.9 records per clock | 2.000 | bench run `test=workload` |
| Tile setup at SS, 909 ps, extracted | slack at least 0 | +3.7 ps | r36 (as r33), sign-off run |
| Tile hold at FF, extracted | slack at least 0 | +10.1 ps | r36 (as r33), sign-off run |
| Tile routing | no violation | 0 router violations, 237,460 um of wire | r36 (as r33), sign-off run |
| Tile static IR drop | 1% inside the tile | 0.49% (3.4 mV) at 14.7 mW | r36 (as r33), sign-off run |
| Top setup at placement | 909 ps | -9.7 ps, ideal clocks | r23 |
| Top setup at placement, handshake pins at the spine's end | 909 ps | -12.6 ps, ideal clocks | r36 |
| Top after its clock tree | slack at least 0 | -44.6 ps setup (SS), -26.9 ps hold (FF), mean insertion 603.2 ps (r36: 896.0) | r38, estimated wires |
| Top after global routing | slack at least 0, no overflow | -132.3 ps setup (SS), -5.3 ps hold (FF), 0 overflow | r38, routed estimates after the repairs on them |
| Top after detailed routing, own extraction, no ECO | slack at least 0 | -130.6 ps setup (SS), -43.0 ps hold (FF); r36: -171.6 ps, -44.1 ps | r38, routed clean in 94 min at 33.0 GB |
| Top after its ECO, own extraction | slack at least 0 | -46.3 ps setup (SS), -65.9 ps hold (FF), no slew violation; r37: -210.7 ps, -2.7 ps | r39, ECO route of the whole top in 1 h 44 min at 34.3 GB |
| Top setup and hold, extracted | slack at least 0 | -46.3 ps setup (SS, 98 endpoints); hold -37.9 ps (SS), -44.2 ps (TT), -65.9 ps (FF, 259 endpoints), the same hold in `shift` | r39, sign-off run |
| Top port registers | within 5% of the period (45.5 ps) of the mean clock | 67 of 1,288 beyond at SS (74 at FF), worst 89.2 ps late (`rec_data1[347]`); r37: 51 at SS | r39, sign-off run |
| Clock-pin slew at typical | at most 60 ps | 141 of 8,979 pins over, worst 240.5 ps (`rec_data1[347]`), the output registers that the ECO's clock pass had moved up a stage; r37: none over | r39, sign-off run |
| Data slew, capacitance, fanout | Liberty's and the SDC's limits | none over (r36: 36 pins over 320 ps) | r39, sign-off run |
| Top routing | no violation | 0 router violations | r39, sign-off run |
| Top outline | from 58% tile utilization | 276.804 x 968.760 um (0.268 mm2) | r19 to r23 floorplan |
| Tile size | about 26,000 cells planned | 43,398 cells at synthesis, 53,540 after the ECO (7,101.5 um2) | r33, sign-off run |
| Top's own logic | about 17,000 cells estimated | 34,983 cells at synthesis, 45,940 placed | r22 |
| Tile utilization | 58% at the start | 57.9% at floorplan | r13, `make check-floorplan-tile` |
| Channels between tiles | at most 10 um | 7.29 um | r14 to r23 |
| SLVT share over both levels | at most 32% of cells | 0.93% | final databases of r39, `make check-slvt` |
| Record path, tile pin to output register | at most 4 cycles | 3 cycles (rows 0 to 3), 2 (rows 4 to 7) | final top of r39, `make check-record-depth` |
| Scan chains | every flop, at most 2,500 a chain, one clock domain each | tile 4 chains of 1,666 to 1,668; top 64 `clk` chains of 1,730 to 2,035 cells traced (2 lockup latches each) and one `hclk` chain of 105; shift simulation 65 of 65 | r13, r39, `make check-scan-tile check-scan-top`, final netlists |
| No control output unknown after reset | required | passes from X, DR-3's idle tiles included | `make check-four-state` |
| Coverage | 90% of lines and branches | top 99.6% and 99.6%, tile 100% and 100% | sign-off `--only bench,coverage,mutants` on the bench with the reset cases |
| Mutants, top | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | sign-off `--only mutants` on the bench with the reset cases |
| Mutants, tile | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | sign-off `--only mutants` on the bench with the reset cases |
| Top static IR drop | 2% at the top | 2.49% on VDD (17.4 mV), 2.33% on VSS, at 33 SLVT clock buffers within 8 um of each other in the spine; r37: 1.45% | r39, sign-off run |
| Flat timing across both levels | slack at least 0 | `func`: -59.8 ps setup (SS, `scan_in[34]` into a scan input), -65.9 ps hold (FF); `shift`: -42.0 ps hold (FF); 0 drivers unannotated (r37: -233.2 ps setup) | r39 with its tile, `make check-flat-timing` |
| Hand-off views | read and agree with the block | views read, 1,278 ports alike, every endpoint constrained, 1,265 port paths within 4.5 ps of the block's own timing at every corner (r37: 77 outputs up to 24.6 ps out) | r39, `make check-views` |
| SIGNOFF PASS at every level | required | tile: SIGNOFF PASS (r36); top: SIGNOFF FAIL (slack, clocks, ir) | r39 |

The runs are listed in `runs/index.rst`, with a record of each. Cell counts per
unit against the plan are in the plan, section Sizes at first synthesis.

What the raster engine needs to integrate the block is in the integration
notes (Zibaldone-VPS integration, in `doc/`), and the test plan is
Zibaldone-VPS verification.

## Required tools

The project's sign-off is the installed `signoff` command: only SIGNOFF PASS at
every level counts as signed off. The flow also needs Yosys with `read_slang`,
OpenROAD, OpenSTA (`sta`), Verilator 5, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, KLayout with its Python
module (`$PYTHON_EXE`) for the GDS, ImageMagick and `xvfb-run` for the
pictures, and Debian's `rumur` for `make model`.

## Test

```
make ci
```

runs what CI runs on every landing (`bash .ci/run` installs the packages and
calls it): the sign-off command's lock, design, bench, coverage and mutants
checks of both levels, the tile through global placement, the sign-off
command's early checks on the placed tile and on the synthesized top, the
floorplan checker and the scan shift simulation on the placed tile, both
of those on a bad input, on which they must fail, and the benches on copies
of the RTL with four planted faults, each of which must fail its run.

## Make targets

| Target | What it does |
|---|---|
| `make synth-tile floorplan-tile pdn-tile gpl-tile place-tile` | the tile's stages to placement, each saving a database in `build/vps_tile/` |
| `make cts-tile grt-tile route-tile eco-tile final-tile` | clock tree, global and detailed routing, the ECO on the routed tile, fill, netlist, SPEF and GDS |
| `make abstract-tile` | the tile's LEF and Liberty views from its finished layout, one corner per session |
| `make synth-top floorplan-top pdn-top gpl-top place-top cts-top` | the top's stages in `build/vps_top/` |
| `make grt-top eco-top final-top` | global routing, the ECO on the global routes and its detailed route, the ECO on those routes and the route again, fill and GDS (`make route-top` routes the global routes in detail without the ECO, for comparison) |
| `make signoff` | every level to GDS, the sign-off command on each, and the checks below |
| `make check-floorplan-tile check-floorplan-top` | utilization, pin sides, keep-outs, channels and layers |
| `make check-scan-tile check-scan-top` | scan shift simulation through every chain of the level's netlist |
| `make check-four-state` | four-state Icarus run of the RTL from X through reset |
| `make check-bench-bad` | the benches on copies of the RTL with four planted faults, each of which must fail its run |
| `make check-slvt check-record-depth` | SLVT share over both levels, register stages from tile pin to output register |
| `make check-flat-timing` | both levels linked flat in OpenSTA with each copy's parasitics, both modes and corners |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty at three corners with an early view each, netlists, SPEF, SDC for each mode, manifest) |
| `make check-views` | the top's hand-off views read as an integrator reads them, ports compared, constraints and Liberty arcs checked |
| `make model` | the Murphi models of the protocol and the pipeline |
| `make bench` | the sign-off command's function checks of both levels |

Each project check has a target with the suffix `-bad` that passes only when
the check fails on its bad input. A stage runs again when the content of its
inputs changes. `THREADS` (default 8) pins the thread count, so a run repeats
exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `vps_pkg.sv`, wrappers in `lib/`, the tile in `tile/`, the top in `top/` |
| `model/` | the bit-exact reference model, the SRAM model and the Murphi models |
| `tb/` | the self-checking top-level testbench, the tile-level bench in `tb/tile/`, the four-state bench in `tb/four_state/` |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/`, `mk/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and locked limits |
| `doc/` | the plan, the interface specification and the design-review table |
| `runs/` | the run table, run records, pictures |
| `scripts/` | CI, `make signoff` and the project's own checks |
| `tests/cases/` | bad inputs that the project's own checks must fail on |

## Open items

The open items stand in `signoff/pending`, each with its figure, and the
records of runs r28 to r39 give their causes. The main one is the input's
timing window. Port budgets count from a register near the mean clock
arrival, and with 5% on-chip variation and no common path credited at a
port, an input path loses a tenth of the insertion delay on setup at SS and
on hold at FF, and each picosecond of hold bought with buffers at FF costs
about 2.4 of setup at SS. The flow now leaves that hold miss on the inputs
rather than spend their setup (the plan, section Ports and budgets). The
other misses of r39 have causes found in its sign-off run: the ECO removed
hold buffers on the output registers' data nets along with the inputs'
(kept since commit 6c03c2c), its clock pass moved late output registers onto
a net that then read 240 ps of clock slew (taken out in commit 5af7d01),
and the tree's balance passes put 33 SLVT clock buffers within 8 um of each
other at one branch point, where the static drop reaches 2.49%. Both ECO
fixes were tried on r39's hold pass alone, not yet through a route. A whole
`make signoff` from an empty build folder takes about 8 hours on this
machine, so no release run has been made. Each level is routed twice, once
in its flow and once in its ECO, and the two detailed routes of the top take
3.3 hours.
