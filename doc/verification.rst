Zibaldone-VPS verification
==========================

``vps_top`` and the hardened ``vps_tile`` are verified against the interface
specification by self-checking testbenches in SystemVerilog. Each bench drives
the ports as the neighbouring units would, predicts every output with the
bit-exact reference model and reports every output that the specification
does not allow. The sign-off command builds the benches with
Verilator and runs them in its checks bench, coverage, mutants and gatesim. CI
runs bench, coverage and mutants of both levels on every landing.

=================== ========== ====================================== ===============================
Bench               Design     Sources                                Run by
=================== ========== ====================================== ===============================
``vps_tb``          vps_top    ``tb/vps_tb.sv``,                      bench, coverage, mutants and
                               ``tb/vps_bench_pkg.sv``,               gatesim of both levels
                               ``model/vps_model_pkg.sv``
``vps_tile_tb``     vps_tile   ``tb/tile/vps_tile_tb.sv``,            coverage and mutants of the
                               ``model/vps_model_pkg.sv``             tile, as its extra bench
``vps_four_state``  vps_top    ``tb/four_state/``, Icarus, four       ``make check-four-state``
                               states from X
=================== ========== ====================================== ===============================

The tile level's bench check runs ``vps_tb`` and judges ``g_tile[0].u_tile``
inside the top. The tile bench counts only towards the tile's coverage and
mutants.

Top-level testbench
-------------------

Structure
~~~~~~~~~

Each port group has an agent, and all agents share one scoreboard.

================ ============================= =============================================================
Agent            Ports                         Behaviour
================ ============================= =============================================================
Primitive source ``prim_*``                    queued vertices with gaps, framing errors and stray vertices
Rasterizer       ``rec_*``                     32 credits, each returned after a random delay, with
                                               periods in which credits are withheld
Clipper          ``clip_*``, ``reissue_*``     ``clip_ready`` always, toggling, random, slow or never high,
                                               and answers of two pieces, one piece, empty, a piece that
                                               overflows again, or pieces with a new tag
AHB master       ``ahb_*``                     queued accesses, another slave's wait states on the shared
                                               HREADY, idle and BUSY cycles
Reset control    ``rst_n``, ``hresetn``        either reset or both, of a given length, with the fall of
                                               ``rst_n`` placed anywhere in the ``clk`` cycle
================ ============================= =============================================================

Inputs are driven at the falling edge of their clock and outputs are sampled
20 ps later, so every check sees the values on which the next rising edge
acts. ``clk`` runs at 909 ps and ``hclk`` at 2.0 ns, free and unrelated, with
the first rising edge of ``hclk`` 313.7 ps after that of ``clk``.

The scoreboard keeps the SRAM contents as a list of versions for each context,
with the window of each write from its address phase to its OKAY. A triangle
may see any version from the last one answered before it was taken up to the
last one whose address phase came before it was issued, and the bench narrows
the candidates as records, clip requests and younger triangles show where the
triangle stands. Records are matched against the reference model in primitive
order, with the serial number and last flag, and each clip request against
the triangle that it replaces.

Every run makes these checks throughout:

* each record, its order and its serial number, and no record without a
  credit
* ``rec_valid`` never 2'b10, and zero in an invalid slot and in every
  ``clip_`` output while ``clip_valid`` is low
* the valid/ready rules on ``clip_*``, and ``reissue_ready`` only while a clip
  is outstanding
* the AHB-Lite responses, with a zero-wait OKAY for IDLE, BUSY and unselected
  cycles, ERROR in two cycles and ``ahb_hrdata`` zero outside a completing read
* read data, counters and BANK_STATUS whenever the bench reads them
* the reset rules of section Resets below

A run ends with BENCH PASS or BENCH FAIL. Its ``+seed`` plusarg takes one seed
or a list (``+seed=3,4,5,10``). Each seed of a list starts as a separate run
would: both resets are asserted, both clocks stop and start again at their
first phase, and the random stream restarts from the seed. The four seeds of
``test=context,seed=3,4,5,10`` give the same triangle, record, clip and cycle
counts as four separate runs.

Bounds that the bench sets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench waits for the events below within bounds that it sets. For the
last three the interface states no time, so passing one of those bounds fails
the run although the interface does not forbid it, and the bound can be
raised if a change of the design needs more time.

====================================================== ===============
Event                                                  Bench bound
====================================================== ===============
``prim_ready`` rises after a reset                     400 cycles
the slave stops answering ERROR after ``rst_n`` rises  120 ns
the bench drains (every record and credit)             20,000 cycles
an AHB access is answered                              1,000 ``hclk``
one seed of a run ends                                 60 us
====================================================== ===============

Tile testbench
--------------

The tile bench drives one ``vps_tile`` with random state banks and triangles
shaped for rounding ties, range limits, slivers, zero area, special values and
guard-band overflow, and pops records with four policies. It checks each token,
each record and ``out_hold``. The top may start at most two triangles after
``out_hold`` is high, and the bench uses that allowance in full. A flush
discards every expected token. A token of the old epoch is accepted only in
the cycle after the flush is at the pins, and only as the oldest token that
was outstanding, as the interface specification states in section Ports of
vps_tile.

Runs
----

Times are those that Verilator reports for each run in the bench check of the
top, on a machine shared with a routing run.

.. list-table::
   :header-rows: 1
   :widths: 22 56 10 10

   * - Run
     - Covers
     - Simulated
     - Wall
   * - test=workload
     - 1,000 triangles to six viewports with credits returned after 6 cycles,
       and the throughput (2.000 records per clock)
     - 4 us
     - 0.7 s
   * - test=mixed,seed=1
     - random shapes and tags over 16 viewports, credit delays of 0 to 12 cycles
       and withheld credits, then the full 32 credits outstanding
     - 4 us
     - 0.7 s
   * - test=numbers
     - rounding ties, subnormal inputs and state, infinities and NaNs, the
       edges of the range, cancellation, saturated pairs
     - 9 us
     - 1.5 s
   * - test=context,seed=3,4,5,10
     - four contexts reloading both banks, writes and reads while triangles
       are in flight, BANK_STATUS after a main reset, a triangle without a
       record that waits for a load just before BANK_STATUS is read
     - 34 us
     - 3.4 s
   * - test=sweep,seed=1,4,5,10
     - a write to a context moved cycle by cycle across the load that a
       triangle forces (the write takes about 31 cycles)
     - 63 us
     - 7.5 s
   * - test=clip,seed=4
     - every kind of answer, pieces while writes land behind the request,
       younger triangles behind a clip, clipper back-pressure
     - 7 us
     - 0.7 s
   * - test=ahb
     - back-to-back accesses, both halves of a word, bad size and alignment,
       reserved addresses, counters cleared by a write, ERROR while ``rst_n``
       is low
     - 4 us
     - 0.4 s
   * - test=resets,seed=5,verilator+rand+reset+2
     - the reset cases of section Resets below, from a random start of every
       register and memory
     - 11 us
     - 1.8 s
   * - test=reset_sweep
     - a reset in every cycle of one crossing of the AHB bridge, and the fall
       of ``rst_n`` at eight points of the ``clk`` cycle
     - 13 us
     - 1.8 s
   * - test=grants,seed=6
     - the arbiter's grants with idle tiles, full multicasts, a context switch
       while most tiles are idle, credits running out inside a triangle
     - 13 us
     - 1.7 s
   * - test=framing,seed=7
     - framing errors of each kind and FRAME_ERRORS, cleared by a write
     - 2 us
     - 0.2 s
   * - test=random,seed=8
     - contexts, clips, writes, reads, framing errors and credit delays at
       once
     - 10 us
     - 0.9 s

The twelve runs simulate 174 us. Before the reset cases were added and the
seeds were listed they simulated 93 us, and the same runs one after another on
one core took 9.9 to 10.9 s against 19.4 to 19.6 s now. The bench check, build
included, took 40 s before and 50 s after for the top, and 34 s and 41 s for
the tile level.

The tile bench has five runs, which take under 1 s each when run alone.

================== ==================================================== ============
Run                Covers                                               Old-epoch
                                                                        tokens
================== ==================================================== ============
test=random,seed=1 random knobs, flushes, resets, fills to ``out_hold`` 73
test=random,seed=2 as above                                             93
test=numbers       directed ties, rounding positions, every exponent    0
test=flush         flushes at, between and inside triangles             69
test=hold          ``out_hold`` with pops withheld, then steady pops    0
================== ==================================================== ============

Resets
------

The bench derives these figures from the interface specification, section
Resets. Edges are rising edges, counted from the first one after the fall.

======================================================== =========================================
Rule                                                     Figure
======================================================== =========================================
``rst_n`` low                                            16 ``clk`` cycles (14.5 ns, above the
                                                         4 ``hclk`` cycles also required)
``hresetn`` low                                          4 ``hclk`` cycles (8.0 ns, above the
                                                         8 ``clk`` cycles also required)
``prim_ready``, ``reissue_ready``, ``clip_valid`` low    from the 6th ``clk`` edge
``rec_valid`` low                                        from the 7th ``clk`` edge
rst_n falling on an edge                                 each of the two figures above may be one
                                                         edge later
the slave has seen the main reset                        at the 4th ``hclk`` edge
======================================================== =========================================

Before its edge an output is judged as in normal operation, so a record shown
is matched and ``clip_valid`` must not fall before its vertex is taken. An
access must be answered with ERROR if the slave gives its answer at or after
the 4th ``hclk`` edge, and it was taken before ``rst_n`` rose. This covers an
access already in its wait states when the slave sees the reset as well as one
whose address phase comes later. ERROR is allowed from the fall of ``rst_n``
until 120 ns after it rises.

The cases below are covered by the runs named.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Case
     - Run
     - How
   * - ``rst_n`` alone in mid traffic, at its minimum
     - test=resets
     - four rounds of random traffic with clips, and three rounds in which
       the tiles hold records waiting for credits
   * - a vertex in the first cycle after ``rst_n``
     - test=resets
     - the triangle is queued while ``rst_n`` is low, so ``prim_valid`` is high
       from the first cycle after it rises, and the bench checks that the
       vertex waited as ``prim_ready`` rose
   * - a reissue in the first cycle after ``rst_n``
     - test=resets
     - the first triangle after the reset overflows, its answer is offered at
       once, and the bench checks that the answer waited as ``reissue_ready``
       first rose
   * - an AHB access in the first ``hclk`` cycle after ``rst_n``
     - test=resets, test=ahb
     - answered ERROR until the slave sees the release, then repeated
   * - ``hresetn`` alone in mid traffic, at its minimum, with an access in the
       first ``hclk`` cycle after it
     - test=resets, test=reset_sweep
     - four rounds with a write in flight as the reset falls, after which the
       bench checks that the next address phase is taken at the first ``hclk``
       edge after the release
   * - both at their minimum
     - test=resets
     - eight overlaps: ``hresetn`` falling 0, 2, 4, 6 and 7 ``hclk`` cycles
       after ``rst_n``, and ``rst_n`` falling 3, 6 and 9 ``clk`` cycles after
       ``hresetn``, each with traffic and a write in flight
   * - either at its minimum at a random point
     - test=resets
     - six rounds with writes queued
   * - both at their minimum from a random start
     - test=resets
     - every register and memory starts random, and both resets are held for
       exactly their minimum from time zero. Gatesim repeats every run on the
       netlists from three random starts and from all ones.
   * - ``rst_n`` in each cycle of a crossing
     - test=reset_sweep
     - 61 steps of one ``clk`` cycle, from just before the address phase to
       the end of the window in which a second access posted behind the first
       is answered (52.0 ns). This window holds the request, the access in the
       main domain, the acknowledge and the return of both to zero.
   * - ``hresetn`` in each cycle of a crossing
     - test=reset_sweep
     - 28 steps of one ``hclk`` cycle over the same window
   * - where ``rst_n`` falls within the cycle
     - test=reset_sweep
     - falls 300, 150 and 1 ps before an edge, on it, and 1, 150, 300 and
       440 ps after it, each with records streaming, with a clip request
       held and with ``reissue_ready`` held. In all 24 the control outputs are
       last high at the 5th edge and ``rec_valid`` at the 6th.

Known misses and limits
-----------------------

No run fails at this state of the bench.

Seeds 4, 5 and 10 of test=context failed on BANK_STATUS (seed 11 as well).
The cause was in the bench. The last triangle of the run makes no record, so
the bench took the design as drained as soon as the triangle was taken, while
the issue unit had only begun to reload the stale bank of its context. In
seed 4 the triangle of context 2 was taken by 8,178 ns, the load of bank 0 ran
from 8,181 to 8,202 ns, and the read of BANK_STATUS, taken at 8,184 ns,
returned 0x0D08 (bank 0 loading context 2, not yet valid). The interface
states no time by which a triangle without a record is issued. The bench now
sends, before it reads BANK_STATUS, a triangle of the same context that the
model says will make a record, and waits for that record, which shows the
older triangle issued and its bank loaded. test=context ends with this case
made on purpose, and each seed tried (1 to 5 and 10) failed on it with the old
check. Seeds 4, 5 and 10 of test=sweep passed before and after the change, and
are listed as well.

These points are not checked, or only in part:

* A zero-delay simulation takes a fall of ``rst_n`` on a clock edge at that
  edge, so the later edge that the interface allows has never been seen.
* The rise of ``prim_ready`` and the slave's release after ``rst_n`` rises
  are judged against the first two bounds above, which are looser than those
  of the interface specification, section Resets.
* A triangle without a record shows nothing at the ports, so where the bench
  needs its progress it adds a younger triangle with a record.
* The tile bench runs only in coverage and mutants, so a failure there shows
  as a failed check of those and not as a failed bench run.
* The four-state bench still counts 8 cycles from the fall of ``rst_n`` to
  known outputs, which is within the figures above.

Mutants
-------

The sign-off command's mutants check draws 30 mutants over all modules and 20
more in control logic for each level. The scores below are from a run of the
lock, design, bench, coverage and mutants checks on 4 cores after the reset
cases were added.

========= ========================== ========================= =============================
Level     All (limit 85% of 30)      Control (limit 70% of 20) Coverage, lines and branches
========= ========================== ========================= =============================
vps_top   28 of 30 (93.3%)           20 of 20                  99.6% and 99.6%
vps_tile  27 of 30 (90.0%), 1 proved 20 of 20                  100% and 100%
          equivalent
========= ========================== ========================= =============================

The mutants check took 466 s on the top and 367 s on the tile. Five mutants
survive, and each changes nothing at the ports under the inputs that the
interface allows.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why no test can catch it
   * - top 10
     - the reset term of the enable of the stage-3 clock gate of the x
       transform in tile 1 is removed
     - The gate then stays shut during reset unless the stage has a vertex.
       The registers behind it have no reset and hold data only, which the
       next stage reads only under the stage valid bit, and that bit is on
       the free clock and is cleared by the reset.
   * - top 20
     - bit 3 of the held write data of the scissor SRAM wrapper is inverted
       while no access is made
     - Only the macro's data pin changes, and only while the macro is not
       clocked. Every access loads the register in the cycle of its request,
       before the gated clock edge that writes the word.
   * - tile 4
     - the test pin of the stage-2 clock gate of the y transform is
       inverted, so the gate is always open
     - The stage registers load every cycle instead of only with a vertex.
       The next stage takes them one cycle after a valid load, which is the
       same value with either clock, so only power changes.
   * - tile 9
     - the clamp of the rounding position in the y transform moves from 100
       to 108
     - Positions from 100 upwards shift the whole 102-bit sum out of the
       result, which is then the sign alone, and leave no bit above it, so
       positions 100 to 108 give the same value, rounding and range.
   * - tile 16
     - bit 2 of the tile's count of triangles in flight reads as 0 when the
       count increments
     - The count runs from a vertex 0 in the input register to the triangle's
       token, and a triangle's done follows its third vertex by 9 cycles.
       Vertex 0 of the fifth triangle comes at least 10 cycles after the
       third vertex of the first, so the count never increments from 4, and
       in every tile run it never exceeds 4. Only inputs that the interface
       forbids, such as a vertex 0 in every cycle, reach the mutant.

Faults the bench must catch
---------------------------

Each check that the bench gained for the reset rules and the tile's epoch is
shown to fail on a planted fault. ``tests/cases/bench_bad/check.sh``, given a
work folder, applies each patch to a copy of the sources, builds the bench
with Verilator and requires the named run to fail with the lines listed for
it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 16 22

   * - Case
     - Fault
     - Run
     - Failure
   * - slave_sees_reset_late
     - the slave's view of ``rst_n`` takes four ``hclk`` stages
     - test=reset_sweep
     - OKAY after the slave has seen the main reset
   * - reset_edge_late
     - the reset root adds a register
     - test=reset_sweep
     - ``prim_ready`` high at the 6th edge, ``rec_valid`` at the 7th
   * - clip_reset_early
     - the clip unit takes its reset without its own register
     - test=reset_sweep
     - ``clip_valid`` fell before its vertex was taken
   * - tile_late_token
     - the tile sends a token made during the flush
     - tile test=flush
     - a token of the old epoch two cycles after the flush

The bench as it was before the reset cases were added passed the first three
faults. The whole set takes about 6 minutes on 4 cores, mostly in the four
builds, and CI runs it on every landing (``make check-bench-bad``).
