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

<img src="runs/img/top_place_r06.png" alt="placed top, run r06" width="130">

The design is **not signed off**. It is placed at both levels and not yet
routed. The tile meets 909 ps at placement; the top does not yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained six-viewport workload | at least 1.9 records per clock | 2.000 | bench run `test=workload` |
| Main clock at SS, 0.63 V, 100 C | 909 ps, WNS at placement within about -45 ps | tile +0.7 ps | r09 |
| | | top -1109.3 ps (scan paths), -287 ps without scan | r06 |
| Tile size | about 26,000 cells planned | 43,398 cells at synthesis, 43,232 placed without taps | r09 |
| Top's own logic | about 17,000 cells estimated | 34,767 cells at synthesis | r06 |
| Tile utilization | 58% at the start | 57.9% at floorplan, 58.5% after placement | r09 |
| Channels between tiles | at most 10 um | 8.37 um | r06 |
| SLVT share over both levels | at most 32% of cells | 15.0% | r06 |
| Static IR drop | 1% tile, 2% top | not analysed | |
| Protocol models | no error | both pass (3.0 and 2.3 million states) | `make model` |
| Mutants, top | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | CI (`make ci`) |
| Mutants, tile | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | CI (`make ci`) |
| SIGNOFF PASS at every level | required | not run in full | |

The runs are listed in `runs/index.rst`, with a record of each. Cell counts per
unit against the plan are in the plan, section Sizes at first synthesis.

## Required tools

The project's sign-off is the installed `signoff` command: only SIGNOFF PASS at
every level counts as signed off. The flow also needs Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, KLayout and `xvfb-run`
for the pictures, and Debian's `rumur` for `make model`.

## Test

```
make ci
```

runs what CI runs on every landing (`bash .ci/run` installs the packages and
calls it): the sign-off command's lock, design, bench and mutants checks of
both levels, the tile through global placement, the sign-off command's early
checks on the placed tile and on the synthesized top, and the floorplan checker
on the placed tile and on a bad input, on which it must fail.

## Make targets

| Target | What it does |
|---|---|
| `make synth-tile floorplan-tile pdn-tile gpl-tile place-tile` | the tile's stages, each saving a database in `build/vps_tile/` |
| `make abstract-tile` | the tile's LEF and Liberty views for the top, one corner per session |
| `make synth-top floorplan-top pdn-top gpl-top place-top` | the top's stages in `build/vps_top/` |
| `make check-floorplan-tile check-floorplan-bad` | the floorplan and scan checker |
| `make model` | the Murphi models of the protocol and the pipeline |
| `make bench` | the sign-off command's function checks of both levels |

A stage runs again when the content of its inputs changes. `THREADS` (default 8)
pins the thread count, so a run repeats exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `vps_pkg.sv`, wrappers in `lib/`, the tile in `tile/`, the top in `top/` |
| `model/` | the bit-exact reference model, the SRAM model and the Murphi models |
| `tb/` | the self-checking top-level testbench and the tile-level bench in `tb/tile/` |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/`, `mk/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and locked limits |
| `doc/` | the plan, the interface specification and the design-review table |
| `runs/` | the run table, run records, pictures |
| `scripts/` | the CI script and the floorplan checker |
| `tests/cases/` | inputs that the project's own checks read |

## Open items

The open items stand in `signoff/pending`. Routing, clock
trees, scan-chain flushing, IR drop, GDS, the hand-off views and the full
sign-off run come next.
