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

<img src="runs/img/tile_route_r43.png" alt="routed tile, run r43" width="160">

The design is **not signed off**. Run r43 rebuilt both levels from an empty
build folder with the shift constraints that leave `test_mode` free. The
tile passes a whole run of the sign-off command (SIGNOFF PASS, commit
34cfc8b). The top, finished at commit cb85930, does not: its whole
sign-off run passes static IR drop, routing, DRC, LVS, the electrical checks
and every function check, and reads setup -68.7 ps at SS, hold -69.3 ps at
FF in both modes, 300 to 368 port registers beyond their bound and 8 clock
pins over the slew limit (SIGNOFF OPEN on slack and clocks). Its best run
is still r41 (setup -43.9 ps, hold -47.9 ps, 3 port registers beyond),
made with the old shift constraints. Each open class is listed in
`signoff/pending` with its figure and cause. The RTL is frozen at commit
2379c00.

<img src="runs/img/top_route_r43.png" alt="routed top, run r43" width="90">

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained six-viewport workload | at least 1.9 records per clock | 2.000 | bench run `test=workload` |
| Tile setup at SS, 909 ps, extracted | slack at least 0 | +10.5 ps (r36: +3.7 ps) | r43, sign-off run |
| Tile hold at FF, extracted | slack at least 0 | +13.1 ps in both modes, every scan input timed in `shift` (r36: +10.1 ps) | r43, sign-off run |
| Tile routing | no violation | 0 router violations, 237,384 um of wire | r43, sign-off run |
| Tile static IR drop | 1% inside the tile | 0.48% (3.4 mV) at 14.6 mW | r43, sign-off run |
| Top setup at placement | 909 ps | -9.7 ps, ideal clocks | r23 |
| Top setup at placement, handshake pins at the spine's end | 909 ps | -12.6 ps, ideal clocks | r36 |
| Top after its clock tree | slack at least 0 | -40.3 ps setup (SS), -45.9 ps hold (FF), mean insertion 608.8 ps at SS, no port register beyond 45.5 ps (r40: -70.2 ps, -19.7 ps) | r43, estimated wires |
| Top after global routing | slack at least 0, no overflow | -43.3 ps setup (SS), -53.7 ps hold (FF, left to the ECO), 0 overflow (r40: -30.1 ps, -43.0 ps) | r43, routed estimates after the repairs on them |
| Top after the ECO on the global routes and one detailed route, own extraction | slack at least 0 | -73.0 ps setup (SS), -64.3 ps hold (FF), 379 port registers beyond 45.5 ps (r40: -100.7 ps, -75.2 ps) | r43, routed clean in 89 min at 33.2 GB |
| Top after the ECO's second round and route, own extraction | slack at least 0 | -68.7 ps setup (SS, the north merge chain), -69.3 ps hold (FF), no slew violation; r41: -43.9 ps, -47.9 ps | r43, second route in 86 min at 34.6 GB |
| Top setup and hold, extracted | slack at least 0 | -68.7 ps setup (SS, 46 endpoints, `north_slot1[166]` into `spine_slot1[166]`); hold -58.8 ps (SS), -64.8 ps (TT), -69.3 ps (FF, 607 endpoints, a scan input into the input skid buffer), the same hold in `shift` with all 8,851 scan inputs timed; r41: -43.9 ps setup, -47.9 ps hold at FF | r43, sign-off run |
| Top port registers | within 5% of the period (45.5 ps) of the mean clock | 300 of 1,280 beyond at SS, 359 at TT, 368 at FF, worst 87.4 ps (`rec_data1[291]`); r41: 3, worst 59.6 ps | r43, sign-off run |
| Clock-pin slew at typical | at most 60 ps | 8 pins over, worst 85.4 ps (`spine_slot1[352]`); r41: 1 pin, 64.8 ps | r43, sign-off run |
| Data slew, capacitance, fanout | Liberty's and the SDC's limits | none over | r43, sign-off run |
| Top routing | no violation | 0 router violations | r43, sign-off run |
| Top outline | from 58% tile utilization | 276.804 x 968.760 um (0.268 mm2) | r19 to r23 floorplan |
| Tile size | about 26,000 cells planned | 43,398 cells at synthesis, 53,540 after the ECO (7,101.5 um2) | r33, sign-off run |
| Top's own logic | about 17,000 cells estimated | 34,983 cells at synthesis, 45,940 placed | r22 |
| Tile utilization | 58% at the start | 57.9% at floorplan | r13, `make check-floorplan-tile` |
| Channels between tiles | at most 10 um | 7.29 um | r14 to r23 |
| SLVT share over both levels | at most 32% of cells | 1.04% | final databases of r43, `make check-slvt` |
| Record path, tile pin to output register | at most 4 cycles | 3 cycles (rows 0 to 3), 2 (rows 4 to 7) | final top of r43, `make check-record-depth` |
| Scan chains | every flop, at most 2,500 a chain, one clock domain each | tile 4 chains of 1,666 to 1,668; top 64 `clk` chains of 1,730 to 2,038 cells traced (2 lockup latches each) and one `hclk` chain of 105; shift simulation 65 of 65 | r13, r43, `make check-scan-tile check-scan-top`, final netlists |
| No control output unknown after reset | required | passes from X, DR-3's idle tiles included | `make check-four-state` |
| Coverage | 90% of lines and branches | top 99.6% and 99.6%, tile 100% and 100% | sign-off `--only bench,coverage,mutants` on the bench with the reset cases |
| Mutants, top | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | sign-off `--only mutants` on the bench with the reset cases |
| Mutants, tile | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | sign-off `--only mutants` on the bench with the reset cases |
| Top static IR drop | 2% at the top | 1.11% on VDD (7.74 mV), 1.03% on VSS | r43, sign-off run |
| Flat timing across both levels | slack at least 0 | `func`: -76.3 ps setup (SS, `clip_ready` into `clip_x[9]`), -12.7 ps hold (SS), -54.1 ps hold (FF, a scan input into the skid buffer); `shift`: -12.7 ps (SS) and -54.1 ps (FF) hold; every one of the 115,574 flops has its clock edge in both modes, 0 drivers unannotated (r41, with `test_mode` at 1 in `shift`: -75.8 ps setup, -34.0 ps hold at FF) | r43 with its tile, `make check-flat-timing` |
| Hand-off views | read and agree with the block | views read, 1,278 ports alike, every endpoint constrained in both modes, 1,265 port paths within 5 ps of the block's own timing at every corner (r37: 77 outputs up to 24.6 ps out) | r43, `make check-views` |
| SIGNOFF PASS at every level | required | tile: SIGNOFF PASS; top: SIGNOFF OPEN (slack, clocks) | r43 |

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
| `make check-flat-timing` | both levels linked flat in OpenSTA with each copy's parasitics, both modes and corners; fails on any flop without its clock edge |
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
records of runs r28 to r43 give their causes. The main one is the input's
timing window. Port budgets count from a register near the mean clock
arrival, and with 5% on-chip variation and no common path credited at a
port, an input path loses a tenth of the insertion delay on setup at SS and
on hold at FF, and each picosecond of hold bought with buffers at FF costs
about two of setup at SS. The ECO pads each input path at its own load pin
only as far as its setup allows (the plan, section Ports and budgets), and
its clock pass moves the leaf buffers of late port registers onto earlier
nets. Setup at SS is held by the north merge chain's AO221x1 stages.

The ECO's clock pass is not reliable. In r41 it took the port registers
beyond their bound from 97 to 3. In r43 its first round, on the global
routes, estimated 1 beyond, and the detailed route gave 379. The second
round moved 49 leaf buffers onto the five upper nets of the output stage's
second gated clock, up to 11 onto one net, and kept the moves although its
own estimate after them was worse (368 late, worst 103.7 ps), since the
pass neither prices the load that it adds to a net nor compares its
estimate before and after. The sign-off run then read 300 to 368 port
registers beyond the bound and 8 clock pins over the slew limit, and the
skid buffer's registers, behind a delay buffer of the first round that
the second moved, are clocked 99 ps after the input's reference at FF.

A whole `make signoff` from an empty build folder would take about 7 hours
on this machine (in r43: the tile 1.7 hours to its views, the top 4.1
hours from its floorplan to the GDS with two detailed routes of 86 and 89
minutes, the top's sign-off run 51 minutes on 10 jobs, and the flat timing
check about half an hour), over the 6 hours aimed at, so no release run
has been made. `make signoff` was run on r43's layouts, its layout steps
current by their stamps: it passed 13 of its 15 steps, the tile's sign-off
step (SIGNOFF PASS) among them, and failed the top's sign-off step
(SIGNOFF OPEN) and the flat timing check, in 6,311 s (run record
"make signoff on r43's layouts", section "Second run").

The shift constraints of both levels leave `test_mode` free, so that
every scan flop is clocked in `shift`. In r43 the flat timing check finds
the clock edge at all 115,574 flops of both levels in both modes at both
corners, where with `test_mode` at 1 it found 14,248. The sign-off
command timed every scan input with either constraint (6,670 in each tile,
8,851 in the top), and its shift figures did not move.
