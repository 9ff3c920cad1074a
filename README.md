# Valet-LSU

Valet-LSU is the load-store tile array of one subsystem of a spatial dataflow
accelerator, built in the ASAP7 kit for 800 MHz at the slow corner (SS, 0.63 V,
100 C). Eight hardened `lsu_tile` partitions on the switched rail `VDD_TILE` take
32-bit address tokens on four load channels each, merge loads to one doubleword
in a 16-entry miss table, and return the loaded values in token order. The top,
`lsu_top`, holds the crossbar to four cache bank ports, the isolation clamps and a
register ring on its own clock, all on the always-on rail `VDD`.

![lsu_top by function, 161.7 x 553.7 um: the tiles in a column, the channels between them, and the always-on strip to the east with the crossbar (blue), the ring (green) and the clamps (red); run lsu_top_closure_c, commit d7343a0](runs/lsu_top_map.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan and of the implementation in
`doc/design_review.rst`, and the hand-off in `doc/integration.rst`. The RTL
is frozen as of commit 2ee1451. Layout pictures and run records are in
`runs/`.

## Status

On the development build both levels end SIGNOFF PASS, and flat timing
across them passes in every mode at SS and FF. The tile is run
lsu_tile_restitch_b (built at e05b80c, sign-off recorded in 313b5d8;
`runs/lsu_tile_restitch.rst`). The top is run lsu_top_closure_d, built at
69b41bb on that tile's views, with its sign-off recorded in 86ab22e
(`runs/lsu_top_closure.rst`). Its stages now count the port budgets from
the register nearest the mean arrival on their own parasitics, so the
flow's final timing lies within 0.3 ps of sign-off's.

`make signoff` in a fresh clone at 69b41bb passed 10 of its 18 steps,
among them both sign-off runs and flat timing, and failed 8: a race
between two makes in the top's build folder stopped the top's hand-off
views and the six steps after them, and the clock report put two tiles
38.9 and 35.6 ps early against 30 ps, because the global route of that
commit no longer knew the clock nets (`runs/release_1_0.rst`). Both causes
are fixed in later commits. The release run at 84b4109 stopped in the
top's threshold-flavor ECO, which still read its constraints before the
parasitics; that is fixed in 0dbccc7. The release is therefore not yet
signed off.

## Targets against results

Figures come from the run named, on the commit given. "signoff lsu_tile" is
the whole `signoff run signoff/lsu_tile.toml --record` of run
lsu_tile_restitch_b (recorded in 313b5d8), and "signoff lsu_top" the whole
`signoff run signoff/lsu_top.toml --record` of run lsu_top_closure_d
(recorded in 86ab22e; both in `runs/signoff.csv`). "Release run" is `make
signoff` in a fresh clone at 69b41bb, and "after the release run" the
steps that it did not reach, run afterwards on the same build
(`runs/release_1_0.rst`). The top's sign-off times
each tile by its Liberty view. "flat" is `make flat-timing` on both final
netlists and their extracted parasitics, "bench" is `signoff run --only
lock,design,bench` of the level.

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, tile | 1.25 ns, setup and hold met | setup +20.7 ps (SS), hold +13.8 ps (FF), all modes and corners | signoff lsu_tile (lsu_tile_restitch_b) | 313b5d8 |
| Core clock at SS, top | 1.25 ns | setup +8.1 ps (SS), hold +5.6 ps (FF), every mode, on the tile's views; release build at 69b41bb: +25.4 / +5.2 ps | signoff lsu_top (lsu_top_closure_d); release run | 86ab22e; 69b41bb |
| Flat timing, both levels | every mode at SS and FF | setup at SS +20.7 ps (inside a tile), +8.1 ps inside the top, +32.9 ps between the levels; hold at FF +13.9, +6.7 and +9.9 ps; release build: passes, hold inside the top +5.2 ps | make flat-timing (lsu_top_closure_d); release run | 69b41bb |
| Tile outline | 2:1 rectangle | 123.66 x 61.83 um (7,645.9 um2, goal at most 7,650) | signoff lsu_tile | 313b5d8 |
| Tile utilization | 58% | 57.9% routed (4,309 um2 of cells and taps in 7,447 um2 of core) | lsu_tile_restitch_b | e05b80c |
| Tile routing layers | M1 to M6 | signals on M2 to M6, supply pins on M6 | signoff lsu_tile | 313b5d8 |
| Tile IR drop share | 0.6% | 0.39% (VSS), 0.37% (VDD) | signoff lsu_tile | 313b5d8 |
| Top IR drop share | 1.8% | 1.38% (VSS), 1.35% (VDD_TILE), 0.74% (VDD); at 1.25 x peak with the tile's share: 2.21%, 2.15%, 0.92% against 3% | signoff lsu_top (lsu_top_closure_d); make check-targets after the release run | 86ab22e; 69b41bb |
| Tile cells | about 26,000 | 22,452 synthesized (depth 24, the largest allowed), 26,402 placed | signoff lsu_tile | 313b5d8 |
| Top cells | about 16,000 | 18,671 synthesized, 28,278 in the final layout (release build: 28,286; breakdown of an earlier run in the specification, Size) | lsu_top_closure_d | 69b41bb |
| Array cells | about 224,000 (an estimate) | 239,502 placed (8 x 26,402 + 28,286), +6.9% | make check-targets after the release run | 69b41bb |
| SLVT share | at most 28% | tile 0.3%, top 0.0% (12 cells; release build 11) | lsu_top_closure_d; make check-targets after the release run | 69b41bb |
| Channels between tiles | at most 10 um | 6.138 um | make check-targets after the release run | 69b41bb |
| Top outline | tiles in one column, strip to the east | 161.692 x 553.734 um, strip 34 um | signoff lsu_top (lsu_top_closure_d) | 86ab22e |
| Request latency | at most 5 cycles | 4 | bench lsu_top | 50ce7d5 |
| Response latency | at most 6 cycles | 4 | bench lsu_top | 50ce7d5 |
| Tile issue rate, four channels | at least 950 per kcycle | 1000 | signoff lsu_tile | 313b5d8 |
| One tile streaming alone | at least 950 per kcycle | 1000 | bench lsu_top | b2c4938 |
| Two tiles on each bank | at least 3,800 per kcycle | 4000 | bench lsu_top | b2c4938 |
| Power-down simulation | no unknown output, traffic resumes | pass on both hand-off netlists, 1,047 tokens accepted after the rail returned (`runs/powerdown_sim.rst` has the checks) | powerdown-sim after the release run | 69b41bb |
| Scan shift, every chain of both levels at once | every chain shifts through the clamps | pass on both hand-off netlists | scan-shift-sim-top after the release run | 69b41bb |
| Four-state reset | no unknown control output | pass on both hand-off netlists | reset-x-sim after the release run | 69b41bb |
| Resets alone, together, at minimum length and in each cycle of a transfer | each tested | every row of the specification's reset-test table covered by the tile and top benches | signoff lsu_top (lsu_top_closure_d: bench, gatesim) | 86ab22e |
| Coverage and mutants, tile | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 20 of 20 | signoff lsu_tile | 313b5d8 |
| Coverage and mutants, top | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 20 of 20 | signoff lsu_top (lsu_top_closure_d) | 86ab22e |
| Clock port skew, top | 62.5 ps at each corner | 23.0 ps at SS (`above_last_q[7]` of bank 1's arbiter at 710.1 ps, mean 687.1 ps), 18.5 ps at TT, 16.3 ps at FF; 0 of 1,559 port registers over; clock slew 32.2 ps at TT against 60 | signoff lsu_top (lsu_top_closure_d) | 86ab22e |
| Clock offset, tiles to top at SS | within 30 ps | -22.3 to +20.1 ps (FF: -5.3 to +39.4 ps, reported only); **missed on the release build: -38.9 ps (tile 6) and -35.6 ps (tile 7)** | make clock-report (lsu_top_closure_d); release run | 69b41bb |
| scan_en settles in shift | within the 10 ns shift period | 50,549 SE pins, worst 1,989.7 ps from the port, slew 103.5 ps at most | make scan-enable-timing after the release run | 69b41bb |

## Building

Tools: Yosys (with `read_slang`), OpenROAD, KLayout, Verilator, Icarus Verilog,
rumur (for the models) and the `signoff` command, which is the project's
sign-off and must be installed on the machine. `build/` holds every result and is
never committed. The test command is `make ci`, which `.ci/run` calls after
installing what it needs. It last passed in a fresh clone with an empty HOME
on commit 69b41bb (18 minutes, "ci: 7 passed, 0 failed", counted from the
records that its seven steps leave in `build/ci`).

| Command | What it does |
|---|---|
| `make ci` | the test command: design, bench, mutants and coverage of both levels by `signoff`, the tile through placement with its abstract, the top's synthesis, early constraint checks of both levels, and the floorplan check with its fault |
| `make tile-final`, `make tile-abstract ABSTRACT_SOURCE=6_final` | the tile to GDS (with the threshold-flavor ECO after its route) and its LEF and Liberty for SS, TT and FF |
| `make top-top_final TOP_BUILD=build/lsu_top` | the top through routing, the timing ECO in rounds on the extracted route, the threshold-flavor ECO, fill and GDS |
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, the constraints of every mode and the UPF of each level, from its final database, in `build/handoff/lsu_tile` and `build/handoff/lsu_top`, with the IR maps of its rails, the power-down simulation log (top), read-back checks of every view and a manifest; `make handoff-selftest` shows each check failing on a broken view, and `make handoff-repeat` writes the netlist and SS abstract twice and compares them |
| `signoff run signoff/lsu_tile.toml` | the tile's whole sign-off |
| `make signoff` | both levels rebuilt to GDS with their hand-off, the whole sign-off of each and the project's own checks, with a PASS or FAIL line for every step; the steps that run make follow one another, and the two sign-off runs go beside them (about four hours, outside CI) |
| `make powerdown-sim reset-x-sim scan-shift-sim sim-selftest upf-check` | the project's own gate-level checks, each seen to fail on a broken input |
| `make flat-timing clock-report` | flat timing of both levels in every mode at SS and FF, and clock arrivals at every register; `make flat-timing-fault` shows both failing on broken inputs |
| `make scan-enable-timing` | `scan_en` from its port to every SE pin of the tile alone and of the flat top at SS, in `build/scan_enable`: delay, slack against the 10 ns shift period and slew; `make scan-enable-timing-fault` shows it failing on broken inputs |
| `make check-targets` | the specification's targets that `signoff` does not measure; `make check-targets-fault` shows it failing |
| `make -C model` | the two Murphi models |

## Release 1.0

No commit is released yet. The last release run, `make signoff` in a
fresh clone at 69b41bb with an empty `build/`, ended "signoff: 10
passed, 8 failed". Both sign-off runs passed there (the tile at its
record, the top at +25.4 ps setup and +5.2 ps hold), and so did flat
timing and check-targets. The top's hand-off views failed on a race
between two makes in its build folder, which kept six steps from running;
run afterwards on the same build, all eight passed. The clock report
failed: tiles 6 and 7 sat 38.9 and 35.6 ps before the top's mean at SS,
against 30 ps, because that commit's global route found no clock net. Both
causes are fixed (86ab22e, 49f995f) and wait for the next release run.
`signoff run --release` ended SIGNOFF PASS on the tile of record and on
the top of the release build at 69b41bb. The repository keeps no tags, so none was made.

## Open items

- Release: no commit has passed `make signoff` end to end. The fixes for
  the two causes at 69b41bb (make race, clock nets unknown to the global
  route) have had no release run. The top built with the second fix (run
  lsu_top_closure_e, `runs/lsu_top_closure.rst`) had not finished its ECO
  when this was written, so neither its clock report nor its sign-off was
  run.
- The top's route does not repeat between runs at 6 and 8 threads, and the
  tiles' clock arrivals moved by up to 25 ps between two such routes of
  commit 69b41bb (tile 6: -11.5 ps in run lsu_top_closure_d, -38.9 ps in the
  release build). With the clock nets known to the router again, the trunks
  keep to M4 to M7, but the tiles are still balanced only at the tree stage,
  on placement's estimate, and not after the route.
- The tile's own stages (tree, global route, final) and the threshold ECO
  of both levels still read the constraints before any parasitics, so their
  budget reference comes from wireless arrivals. The tile was left as
  signed off; its sign-off holds +13.8 ps at FF.
- The top's routed ECO routes every net again each round, so setup and
  hold move by a few ps between rounds (run lsu_top_closure_d: -15.6 /
  +0.3, +2.8 / +5.2, +8.1 / +4.9 ps).
- The top's own Liberty views (hand-off) keep `write_timing_model`'s scalar
  checks without the top's derates. The view checks that mend the tile's
  handle a level with one clock, and the top has two.
- write_timing_model's arcs depend on what the session timed before it:
  with a mean arrival measured ahead of it, the tile's SS clock-to-output
  arcs came out 11.5 ps slower. The views are written first, as before.
- Reset nets built by repair at placement (54 to 80 loads) are 1.5 to 1.9
  times slower after routing than placement's estimate. The ECO's first round
  mends them (`runs/lsu_top_closure.rst`).
- Hold at the scan-enable pins is not timed. Setup is timed by `make
  scan-enable-timing`.
- The bench's runs take 43 to 49 s together against the command's 40 s
  guide, most of it the `counters` run. The command notes it and passes.
