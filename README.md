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
across them passes in every mode at SS and FF. The tile is run lsu_tile_restitch_b (built at e05b80c,
sign-off recorded in 313b5d8; `runs/lsu_tile_restitch.rst`). The top is run
lsu_top_closure_c, built at d7343a0 on that tile's views, with its
sign-off recorded in 672a2bd (`runs/lsu_top_closure.rst`). Its placement builds
the clamp-enable and scan-enable trees itself, and its routed ECO repairs on
extracted parasitics in rounds and keeps the best. The power-down, four-state
reset, scan-shift and UPF checks pass on both hand-off netlists. `make
signoff` in a fresh clone at d7343a0 passed 14 of its 18 steps and failed
4: the top rebuilt to a different route, whose sign-off missed hold at FF by
3.4 ps (`runs/release_1_0.rst`). The release is therefore not yet signed
off.

## Targets against results

Figures come from the run named, on the commit given. "signoff lsu_tile" is
the whole `signoff run signoff/lsu_tile.toml --record` of run
lsu_tile_restitch_b (recorded in 313b5d8), and "signoff lsu_top" the whole
`signoff run signoff/lsu_top.toml --record` of run lsu_top_closure_c
(recorded in 672a2bd; both in `runs/signoff.csv`). The top's sign-off times
each tile by its Liberty view. "flat" is `make flat-timing` on both final
netlists and their extracted parasitics, "bench" is `signoff run --only
lock,design,bench` of the level.

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, tile | 1.25 ns, setup and hold met | setup +20.7 ps (SS), hold +13.8 ps (FF), all modes and corners | signoff lsu_tile (lsu_tile_restitch_b) | 313b5d8 |
| Core clock at SS, top | 1.25 ns | setup +24.6 ps (SS), hold +0.9 ps (FF), every mode, on the tile's views | signoff lsu_top (lsu_top_closure_c) | 672a2bd |
| Flat timing, both levels | every mode at SS and FF | setup at SS +20.7 ps (inside a tile), +24.6 ps inside the top, +54.8 ps between the levels; hold at FF +13.9, +0.9 (a `bank_rsp_data` input into a response skid) and +13.0 ps | make flat-timing (lsu_top_closure_c) | d7343a0 |
| Tile outline | 2:1 rectangle | 123.66 x 61.83 um (7,645.9 um2, goal at most 7,650) | signoff lsu_tile | 313b5d8 |
| Tile utilization | 58% | 57.9% routed (4,309 um2 of cells and taps in 7,447 um2 of core) | lsu_tile_restitch_b | e05b80c |
| Tile routing layers | M1 to M6 | signals on M2 to M6, supply pins on M6 | signoff lsu_tile | 313b5d8 |
| Tile IR drop share | 0.6% | 0.39% (VSS), 0.37% (VDD) | signoff lsu_tile | 313b5d8 |
| Top IR drop share | 1.8% | 1.38% (VSS), 1.35% (VDD_TILE), 0.74% (VDD); at 1.25 x peak with the tile's share: 2.21%, 2.15%, 0.93% against 3% | signoff lsu_top; make check-targets | 672a2bd |
| Tile cells | about 26,000 | 22,452 synthesized (depth 24, the largest allowed), 26,402 placed | signoff lsu_tile | 313b5d8 |
| Top cells | about 16,000 | 18,671 synthesized, 27,998 in the final layout (breakdown in the specification, Size) | lsu_top_closure_c | d7343a0 |
| Array cells | about 224,000 (an estimate) | 239,214 placed (8 x 26,402 + 27,998), +6.8% | make check-targets | d7343a0 |
| SLVT share | at most 28% | tile 0.3%, top 0.2% (52 cells) | lsu_top_closure_c; make check-targets | d7343a0 |
| Channels between tiles | at most 10 um | 6.138 um | make check-targets | d7343a0 |
| Top outline | tiles in one column, strip to the east | 161.692 x 553.734 um, strip 34 um | signoff lsu_top | 672a2bd |
| Request latency | at most 5 cycles | 4 | bench lsu_top | 50ce7d5 |
| Response latency | at most 6 cycles | 4 | bench lsu_top | 50ce7d5 |
| Tile issue rate, four channels | at least 950 per kcycle | 1000 | signoff lsu_tile | 313b5d8 |
| One tile streaming alone | at least 950 per kcycle | 1000 | bench lsu_top | b2c4938 |
| Two tiles on each bank | at least 3,800 per kcycle | 4000 | bench lsu_top | b2c4938 |
| Power-down simulation | no unknown output, traffic resumes | pass on both hand-off netlists (`runs/powerdown_sim.rst`) | powerdown-sim (lsu_top_closure_c) | d7343a0 |
| Scan shift, every chain of both levels at once | every chain shifts through the clamps | pass on both hand-off netlists | scan-shift-sim-top (lsu_top_closure_c) | d7343a0 |
| Four-state reset | no unknown control output | pass on both hand-off netlists | reset-x-sim (lsu_top_closure_c) | d7343a0 |
| Resets alone, together, at minimum length and in each cycle of a transfer | each tested | every row of the specification's reset-test table covered by the tile and top benches | signoff lsu_top (bench, gatesim) | 672a2bd |
| Coverage and mutants, tile | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 20 of 20 | signoff lsu_tile | 313b5d8 |
| Coverage and mutants, top | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 20 of 20 | signoff lsu_top | 672a2bd |
| Clock port skew, top | 62.5 ps at each corner | 28.6 ps at SS (`above_last_q[7]` of bank 1's arbiter at 716.3 ps, mean 687.8 ps), 23.3 ps at TT, 20.6 ps at FF; 0 of 1,559 port registers over; clock slew 32.0 ps at TT against 60 | signoff lsu_top | 672a2bd |
| Clock offset, tiles to top at SS | within 30 ps | -21.1 to -7.6 ps on extracted parasitics (FF: +0.7 to +18.0 ps, reported only) | make clock-report (lsu_top_closure_c) | d7343a0 |
| scan_en settles in shift | within the 10 ns shift period | 50,549 SE pins, worst 1,987 ps from the port, slew 107 ps at most | make scan-enable-timing (lsu_top_closure_c) | d7343a0 |

## Building

Tools: Yosys (with `read_slang`), OpenROAD, KLayout, Verilator, Icarus Verilog,
rumur (for the models) and the `signoff` command, which is the project's
sign-off and must be installed on the machine. `build/` holds every result and is
never committed. The test command is `make ci`, which `.ci/run` calls after
installing what it needs. It last passed in a fresh clone with an empty HOME
on commit d7343a0 (16 minutes, "ci: 7 passed, 0 failed", counted from the
records that its seven steps leave in `build/ci`).

| Command | What it does |
|---|---|
| `make ci` | the test command: design, bench, mutants and coverage of both levels by `signoff`, the tile through placement with its abstract, the top's synthesis, early constraint checks of both levels, and the floorplan check with its fault |
| `make tile-final`, `make tile-abstract ABSTRACT_SOURCE=6_final` | the tile to GDS (with the threshold-flavor ECO after its route) and its LEF and Liberty for SS, TT and FF |
| `make top-top_final TOP_BUILD=build/lsu_top` | the top through routing, the timing ECO in rounds on the extracted route, the threshold-flavor ECO, fill and GDS |
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, the constraints of every mode and the UPF of each level, from its final database, in `build/handoff/lsu_tile` and `build/handoff/lsu_top`, with the IR maps of its rails, the power-down simulation log (top), read-back checks of every view and a manifest; `make handoff-selftest` shows each check failing on a broken view, and `make handoff-repeat` writes the netlist and SS abstract twice and compares them |
| `signoff run signoff/lsu_tile.toml` | the tile's whole sign-off |
| `make signoff` | both levels rebuilt to GDS with their hand-off, the whole sign-off of each and the project's own checks, with a PASS or FAIL line for every step (hours, outside CI) |
| `make powerdown-sim reset-x-sim scan-shift-sim sim-selftest upf-check` | the project's own gate-level checks, each seen to fail on a broken input |
| `make flat-timing clock-report` | flat timing of both levels in every mode at SS and FF, and clock arrivals at every register; `make flat-timing-fault` shows both failing on broken inputs |
| `make scan-enable-timing` | `scan_en` from its port to every SE pin of the tile alone and of the flat top at SS, in `build/scan_enable`: delay, slack against the 10 ns shift period and slew; `make scan-enable-timing-fault` shows it failing on broken inputs |
| `make check-targets` | the specification's targets that `signoff` does not measure; `make check-targets-fault` shows it failing |
| `make -C model` | the two Murphi models |

## Release 1.0

The release commit is d7343a0. Its figures come from runs lsu_tile_restitch_b
(built at e05b80c) and lsu_top_closure_c (built at d7343a0), whose top
sign-off was recorded in 672a2bd. `make signoff` in a fresh clone at d7343a0
with an empty `build/` ended "signoff: 14 passed, 4 failed". The tile
rebuilt to its recorded figures. The top was the same through its clock
tree but its routed ECO took another course (27,778 cells against 27,998),
and its sign-off failed hold at FF by 3.4 ps on the `tile_rst_n` input
into `u_isolation_0.tile_reset_q`. Flat timing failed on the same path, the
clock report put tiles 0 and 4 at -33.0 and -31.4 ps from the top's mean
(30 ps allowed), and check-targets was not run. The step summary and the
probable cause are in `runs/release_1_0.rst`. `signoff run --release` was
not run on either level. The repository keeps no tags, so none was made.

## Open items

- Release: `make signoff` at d7343a0 fails 4 of 18 steps, as above. The
  route of the top is not repeatable between runs at a fixed thread count
  here, and input holds at FF read 6 to 10 ps better in the flow than in
  sign-off (+7.2 against +0.9 ps in lsu_top_closure_c, +6.4 against -3.4 ps
  in the release). The probable cause is the flow's budget reference with
  both corners in one session; it was not checked.
- The top's routed ECO trades setup against hold between rounds, since each
  round routes every net again: run lsu_top_closure_c went -11.9 / +3.0,
  +5.2 / -0.8, -0.4 / +6.9 and +6.1 / +7.2 ps (setup at SS / hold at FF), and
  met its margins in the last round allowed. Hold repair does not yet keep
  the setup target.
- Hold at FF is +0.9 ps in the top's sign-off and in flat timing, from the
  `bank_rsp_data[106]` input into bank 1's response skid, where the flow's
  own final timing read +7.2 ps. The 6 ps between them was not traced in
  this run; the flow's hold target at the route (+6 ps) does not cover it.
- The top's own Liberty views (hand-off) keep `write_timing_model`'s scalar
  checks without the top's derates. The view checks that mend the tile's
  handle a level with one clock, and the top has two.
- Reset nets built by repair at placement (54 to 80 loads) are 1.5 to 1.9
  times slower after routing than placement's estimate. The ECO's first round
  mends them (`runs/lsu_top_closure.rst`).
- Hold at the scan-enable pins is not timed. Setup is timed by `make
  scan-enable-timing`.
- The bench's runs take 43 to 49 s together against the command's 40 s
  guide, most of it the `counters` run. The command notes it and passes.
