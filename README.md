# Valet-LSU

Valet-LSU is the load-store tile array of one subsystem of a spatial dataflow
accelerator, built in the ASAP7 kit for 800 MHz at the slow corner (SS, 0.63 V,
100 C). Eight hardened `lsu_tile` partitions on the switched rail `VDD_TILE` take
32-bit address tokens on four load channels each, merge loads to one doubleword
in a 16-entry miss table, and return the loaded values in token order. The top,
`lsu_top`, holds the crossbar to four cache bank ports, the isolation clamps and a
register ring on its own clock, all on the always-on rail `VDD`.

![lsu_top by function, 161.7 x 555.7 um: the tiles in a column, the channels between them, and the always-on strip to the east with the crossbar (blue), the ring (green) and the clamps (red); run lsu_top_sample_reset_c, layout inputs of commit 0d24b98](runs/lsu_top_map.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan and of the implementation in
`doc/design_review.rst`, and the hand-off in `doc/integration.rst`. The RTL
last changed at commit a65489f, which resets each ring station's counter
sample with the ring; since c34d226 a station copies a tile's counters only
when two samples a `ring_clk` cycle apart agree. Layout pictures and run
records are in `runs/`.

## Status

The top of the current RTL (a65489f) is signed off on the layout inputs of
0d24b98: `signoff run signoff/lsu_top.toml --record` on run
lsu_top_sample_reset_c ended "SIGNOFF PASS lsu_top: 29 passed", setup +8.1
ps at SS and hold +8.9 ps at FF (`runs/lsu_top_sample_reset.rst`). Its
tile, whose GDS draws its pins on their metal since 96e47ed, passed its own
sign-off on 26 December ("SIGNOFF PASS lsu_tile: 27 passed").
`runs/signoff.csv` holds both levels' figures. `make signoff` on that
build at 07dddf0, with the layout up to date, ended "signoff: 18 passed,
0 failed", both sign-off runs included; its four-state reset and
power-down simulations now pass on the stations' reset samples.

Each ring station copies a tile's counters only after two samples a
`ring_clk` cycle apart agree (c34d226), and the sample and its match flag
reset with the ring (a65489f).

How the top of a65489f got there, on 26 and 27 December 2026
(`runs/lsu_top_sample_reset.rst`):

- The tile's abstract shows the router's patches in its pin bands and each
  level's GDS draws its pins on their metal (96e47ed), the cause of the
  drc failure of the build before.
- The first top build stopped at its global route with 97 overflows at the
  east end of the channel between tiles 2 and 3 (run
  lsu_top_sample_reset_a). The global placement stage now cuts the
  channels' rows there (f57f0d3).
- The second build (run lsu_top_sample_reset_b) routed clean, but its
  routed ECO's first round stopped at 416 routing violations, the shorts of
  27 buffers that it had put on long strip nets. Their slews had passed the
  global route's estimate and were up to 56 ps over the 320 ps limit after
  extraction. From 0d24b98 the top's repairs buffer every net over 120 um
  from placement on, and the ECO's repair_design keeps 3% of a limit in
  hand (design review, row 56).
- The third build (run lsu_top_sample_reset_c) came to its ECO with 5 pins
  over the limit by at most 20 ps; the ECO put in 2 buffers, its route was
  clean after two iterations, and its second round met every margin.
- `make ci` passed at 07dddf0 in a fresh clone: "ci: 9 passed, 0 failed".

Release 1.0 (0dbccc7) is the last release: `make signoff` in a fresh clone
with an empty `build/` passed all 18 steps (`runs/release_1_0.rst`); its
station copies the counters in one step. No such run from an empty folder
has been made of the current design. The table below gives Release 1.0's
figures, and the next one the current build's.

## Targets against results

Figures come from the run named, on the commit given. "Release run" is
`make signoff` in a fresh clone at 0dbccc7 (`runs/release_1_0.rst`):
"signoff lsu_tile" and "signoff lsu_top" are its whole `signoff run` of
each level, "flat" its `make flat-timing` on both final netlists and their
extracted parasitics, and the other steps are named. The top's sign-off
times each tile by its Liberty view. "bench" is `signoff run --only
lock,design,bench` of the level. The tile's figures equal those of its
record, run lsu_tile_restitch_b, and the top's record in `runs/signoff.csv`
was written by `signoff run --record` on the release run's build.

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, tile | 1.25 ns, setup and hold met | setup +20.7 ps (SS), hold +13.8 ps (FF), all modes and corners | release run: signoff lsu_tile | 0dbccc7 |
| Core clock at SS, top | 1.25 ns | setup +19.9 ps (SS), hold +7.0 ps (FF), every mode, on the tile's views | release run: signoff lsu_top | 0dbccc7 |
| Flat timing, both levels | every mode at SS and FF | setup at SS +20.7 ps inside a tile, +19.9 ps inside the top, +42.0 ps between the levels; hold at FF +13.9, +7.0 and +18.3 ps; every mode passes | release run: flat-timing | 0dbccc7 |
| Tile outline | 2:1 rectangle | 123.66 x 61.83 um (7,645.9 um2, goal at most 7,650) | release run: signoff lsu_tile | 0dbccc7 |
| Tile utilization | 58% | 57.9% routed (4,309 um2 of cells and taps in 7,447 um2 of core) | release run: tile-final | 0dbccc7 |
| Tile routing layers | M1 to M6 | signals on M2 to M6, supply pins on M6 | release run: signoff lsu_tile | 0dbccc7 |
| Tile IR drop share | 0.6% | 0.39% (VSS), 0.37% (VDD) | release run: signoff lsu_tile | 0dbccc7 |
| Top IR drop share | 1.8% | 1.38% (VSS), 1.35% (VDD_TILE), 0.73% (VDD); at 1.25 x peak with the tile's share: 2.15% (VDD_TILE), 2.20% (VSS), 0.92% (VDD) against 3% | release run: signoff lsu_top, check-targets | 0dbccc7 |
| Tile cells | about 26,000 | 22,452 synthesized (depth 24, the largest allowed), 26,402 placed | release run: signoff lsu_tile | 0dbccc7 |
| Top cells | about 16,000 | 18,671 synthesized, 28,137 in the final layout (breakdown of an earlier run in the specification, Size) | release run: top-final | 0dbccc7 |
| Array cells | about 224,000 (an estimate) | 239,353 placed (8 x 26,402 + 28,137), +6.9% | release run: check-targets | 0dbccc7 |
| SLVT share | at most 28% | tile 0.3%, top 0.0% (11 cells) | release run: check-targets | 0dbccc7 |
| Channels between tiles | at most 10 um | 6.138 um | release run: check-targets | 0dbccc7 |
| Top outline | tiles in one column, strip to the east | 161.692 x 553.734 um, strip 34 um | release run: signoff lsu_top | 0dbccc7 |
| Request latency | at most 5 cycles | 4 | release run: signoff lsu_top (bench, `latency` run) | 0dbccc7 |
| Response latency | at most 6 cycles | 4 | release run: signoff lsu_top (bench, `latency` run) | 0dbccc7 |
| Tile issue rate, four channels | at least 950 per kcycle | 1000 | release run: signoff lsu_tile | 0dbccc7 |
| One tile streaming alone | at least 950 per kcycle | 1000 | release run: signoff lsu_top (bench, `throughput` run) | 0dbccc7 |
| Two tiles on each bank | at least 3,800 per kcycle | 4000 | release run: signoff lsu_top | 0dbccc7 |
| Power-down simulation | no unknown output, traffic resumes | pass on both hand-off netlists, 1,047 tokens accepted after the rail returned (`runs/powerdown_sim.rst` has the checks) | release run: powerdown-sim | 0dbccc7 |
| Scan shift, every chain of both levels at once | every chain shifts through the clamps | pass on both hand-off netlists | release run: scan-shift-sim-top | 0dbccc7 |
| Four-state reset | no unknown control output | pass on both hand-off netlists | release run: reset-x-sim | 0dbccc7 |
| Resets alone, together, at minimum length and in each cycle of a transfer | each tested | every row of the specification's reset-test table covered by the tile and top benches | release run: signoff lsu_top (bench, gatesim) | 0dbccc7 |
| Coverage and mutants, tile | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 20 of 20 | release run: signoff lsu_tile | 0dbccc7 |
| Coverage and mutants, top | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 20 of 20 | release run: signoff lsu_top | 0dbccc7 |
| Clock port skew, top | 62.5 ps at each corner | 24.7 ps at SS (`above_last_q[7]` of bank 1's arbiter at 720.5 ps, mean 695.8 ps), 20.3 ps at TT, 18.0 ps at FF; 0 of 1,559 port registers over; clock slew 33.1 ps at TT against 60 | release run: signoff lsu_top | 0dbccc7 |
| Clock offset, tiles to top at SS | within 30 ps | -27.0 ps (tile 4) to -3.5 ps (tile 0); FF: -10.0 to +20.7 ps, reported only | release run: clock-report | 0dbccc7 |
| scan_en settles in shift | within the 10 ns shift period, and after the last shift edge at every SE pin | 50,549 SE pins, worst 1,976.5 ps from the port, slew 106.0 ps at most; hold +74.0 ps (SS) and +61.6 ps (FF) in the flat top; tile alone with its 60 ps budget +27.4 ps (SS), +35.2 ps (FF) | release run: scan-enable-timing; hold: scan-enable-timing on the release build, top at bf5f674, tile with its budget | 0dbccc7 |

### The build of 27 December 2026

Figures of the RTL of a65489f, from the build in
`runs/lsu_top_sample_reset.rst` (run lsu_top_sample_reset_c, layout inputs
of 0d24b98, tile of be3ebf3's stages with its pins drawn since 96e47ed).
"make signoff" is `make signoff` on that build at 07dddf0 with the layout
up to date, which ended "signoff: 18 passed, 0 failed" in 59 minutes; its
step "signoff lsu_top" ended "SIGNOFF PASS lsu_top: 30 passed" with the
record check against the figures that the recording run had written, and
its step "signoff lsu_tile" ended "SIGNOFF PASS lsu_tile: 28 passed". It
is not a release run, which starts from an empty folder.

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, tile | 1.25 ns, setup and hold met | setup +22.9 ps (SS), hold +2.2 ps (SS, `scan_in[2]`), +9.4 ps at FF | make signoff: signoff lsu_tile | 07dddf0 |
| Core clock at SS, top | 1.25 ns | setup +8.1 ps (SS), hold +8.9 ps (FF), every mode, on the tile's views | make signoff: signoff lsu_top | 07dddf0 |
| Flat timing, both levels | every mode at SS and FF | setup at SS +22.9 ps inside a tile, +8.1 ps inside the top, +59.6 ps between the levels; hold at FF +13.3, +8.9 and +22.4 ps; every mode passes | make signoff: flat-timing | 07dddf0 |
| Top cells | about 16,000 | 21,085 synthesized, 34,290 in the final layout (tiles, taps and fill aside) | make signoff: signoff lsu_top, check-targets | 07dddf0 |
| Array cells | about 224,000 (an estimate) | 244,778 placed (8 x 26,311 + 34,290), +9.3% | make signoff: check-targets | 07dddf0 |
| SLVT share | at most 28% | tile 0.4%, top 0.1% (20 cells) | make signoff: check-targets | 07dddf0 |
| Top outline | tiles in one column, strip to the east | 161.692 x 555.654 um, strip 34 um, channels 6.138 um | make signoff: signoff lsu_top, check-targets | 07dddf0 |
| Top IR drop share | 1.8% | 1.46% (VSS), 1.35% (VDD_TILE), 0.73% (VDD); at 1.25 x peak with the tile's share: 2.15% (VDD_TILE), 2.28% (VSS), 0.92% (VDD) against 3% | make signoff: signoff lsu_top, check-targets | 07dddf0 |
| Clock port skew, top | 62.5 ps at each corner | 20.0 ps at SS (`u_isolation_2.tile_reset_q` at 668.5 ps, mean 648.5 ps), 16.3 ps at TT, 14.7 ps at FF; clock slew 27.1 ps at TT against 60 | make signoff: signoff lsu_top | 07dddf0 |
| Clock offset, tiles to top at SS | within 30 ps | -8.4 ps (tile 7) to +3.8 ps (tile 4); FF +16.0 to +27.7 ps, reported only | make signoff: clock-report | 07dddf0 |
| scan_en settles in shift | within the 10 ns shift period, and after the last shift edge at every SE pin | top's hold at FF: 51,101 SE pins, worst slack +44.0 ps | make signoff: scan-enable-timing | 07dddf0 |
| Power-down simulation | no unknown output, traffic resumes | pass on both hand-off netlists, 1,047 tokens accepted after the rail returned | make signoff: powerdown-sim | 07dddf0 |
| Four-state reset, scan shift | no unknown control output; every chain shifts | pass on both hand-off netlists | make signoff: reset-x-sim, scan-shift-sim, scan-shift-sim-top | 07dddf0 |
| Coverage and mutants, top | 90%; 26 of 30 and 14 of 20 | 100% lines (362) and branches (148); 30 of 30, 20 of 20 | make signoff: signoff lsu_top | 07dddf0 |
| Counter fetch with skewed inputs | counts or zeros, never a mix | passes on the RTL, fails on the station without its second sample | make fetch-skew (in make ci) | 07dddf0 |
| DRC of the top | kit deck clean | no marker judged in the 191 of 952 windows that the deck ran | make signoff: signoff lsu_top | 07dddf0 |

## Building

Tools: Yosys (with `read_slang`), OpenROAD, KLayout, Verilator, Icarus Verilog,
rumur (for the models) and the `signoff` command, which is the project's
sign-off and must be installed on the machine. `build/` holds every result and is
never committed. The test command is `make ci`, which `.ci/run` calls after
installing what it needs. It last passed in a fresh clone under `env -i`
with only HOME (empty) and PATH set, calling `.ci/run`, on commit 07dddf0:
"ci: 9 passed, 0 failed" in 21 minutes beside `make signoff`.

Every layout stage runs at a fixed thread count, whatever `THREADS` gives:
8 for the tile (`LAYOUT_THREADS` in the Makefile) and 12 for the top
(`LEVEL_LAYOUT_THREADS` in `flow/lsu_top.mk`, from commit 6ad8587).
`THREADS` sets the sign-off runs and the simulations. A build is meant to
give the same database at every stage on any machine, and the detailed
route and the ECO rounds are not known to do so at another thread count.
Eight is the count at which the tile of record was built. The top runs at
12 because each call of the router on its routed die took most of an hour
at 8.

| Command | What it does |
|---|---|
| `make ci` | the test command: design, bench, mutants and coverage of both levels by `signoff`, `make fetch-skew`, the tile through placement with its abstract, the top's synthesis, early constraint checks of both levels, the floorplan check with its fault, and `make pin-bands-fault` |
| `make tile-final`, `make tile-abstract ABSTRACT_SOURCE=6_final` | the tile to GDS (with the threshold-flavor ECO after its route) and its LEF and Liberty for SS, TT and FF |
| `make top-top_final TOP_BUILD=build/lsu_top` | the top through routing, the timing ECO in rounds on the extracted route, the threshold-flavor ECO, fill and GDS |
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, the constraints of every mode and the UPF of each level, from its final database, in `build/handoff/lsu_tile` and `build/handoff/lsu_top`, with the IR maps of its rails, the power-down simulation log (top), read-back checks of every view and a manifest; `make handoff-selftest` shows each check failing on a broken view, and `make handoff-repeat` writes the netlist and SS abstract twice and compares them |
| `signoff run signoff/lsu_tile.toml` | the tile's whole sign-off |
| `make signoff` | both levels rebuilt to GDS with their hand-off, the whole sign-off of each and the project's own checks, with a PASS or FAIL line for every step; the steps that run make follow one another, and the two sign-off runs go beside them (outside CI; on this machine the tile takes about 52 minutes and the top, at 12 threads, 3 h 12 min from its floorplan to its GDS, see `runs/lsu_top_fetch_sample.rst`) |
| `make powerdown-sim reset-x-sim scan-shift-sim sim-selftest upf-check` | the project's own gate-level checks, each seen to fail on a broken input |
| `make flat-timing clock-report` | flat timing of both levels in every mode at SS and FF, and clock arrivals at every register; `make flat-timing-fault` shows both failing on broken inputs |
| `make scan-enable-timing` | `scan_en` from its port to every SE pin of the tile alone and of the flat top, in `build/scan_enable`: delay, slack against the 10 ns shift period and slew at SS, hold at SS and FF; `make scan-enable-timing-fault` shows it failing on broken inputs |
| `make check-targets` | the specification's targets that `signoff` does not measure; `make check-targets-fault` shows it failing |
| `make repeat-compare REPEAT_FIRST=A REPEAT_SECOND=B` | every stage of two builds of one level compared: instances, nets, wire length, the stage's setup, hold and routing violations, and a checksum of the DEF written from each database; `make repeat-compare-fault` shows it failing on a build with one stage swapped |
| `make fetch-skew` | the top bench's `test=fetch_skew`, which clears the ring stations' counter inputs in two groups around the copy edge, on the RTL and on the station without its second sample (`tests/cases/fetch_skew`); it must pass on the first and fail on the second. It forces signals inside the top, which the sign-off bench does not allow, so it runs here and in `make ci` |
| `make tile-insertion-fault` | the top clock stage's lookup of the tile's insertion delay, shown failing on a missing, stale, unordered or exceeded table |
| `make pin-bands-fault` | the abstract's reading of the router's patches and the drawing of a level's pins in its GDS, shown failing on a patch that the reader does not take and on a GDS without pins (in `make ci`) |
| `make -C model` | the two Murphi models |

## Release 1.0

Release 1.0 is commit 0dbccc7, and its figures come from its own release
run: `make signoff` in a fresh clone at 0dbccc7 with an empty `build/` and
12 threads ended "signoff: 18 passed, 0 failed" in 3 h 12 min.
`signoff run --release` ended SIGNOFF PASS on the tile (28 passed) and on
the top (30 passed) of that build. Later commits add the run records and
make the top's sign-off run wait for the tile's (c6ba47f). The release run
kept that order by itself, since its tile's run ended an hour before the
top was routed. The repository keeps no tags, so none was
made. The two release runs before it failed, at 69b41bb on a make race and
the tiles' clock offset, and at 84b4109 in the top's threshold ECO; both
are recorded in `runs/release_1_0.rst`.

## Toward Release 1.1

Release 1.1 is to make the top rebuild to its own sign-off and its tile
offsets independent of the route. The flow has changed as follows since
Release 1.0. Its first signed-off top is the build of 27 December 2026
(Status); no release run of it, from an empty folder, has been made.

- Layout stages run at a fixed 8 threads (8b34040).
- The top's placement takes the isolation registers in order of name, and
  its placement and tree stages run no mirroring pass (8b34040, 30a2cdd).
  Each made two builds of one commit part (`runs/lsu_top_repeat.rst`).
- The tile's abstract measures its insertion delay as a table over the
  clock pin's slew, as the top times the pin, and the top balances on it
  (1ea93a1). The single figure of 1.0 put every tile 7.1 to 7.6 ps later
  in the top's count than in flat timing (`runs/lsu_tile_insertion.rst`).
- Clock nets route with double spacing from the global route on, every
  clock net of the top and the trunks of the tile (87ddc24, ad2d14b).
- A stage after the detailed route balances the tiles on the extracted
  trees (`5_3_top_clock`), and the routed ECO routes only the nets of the
  cells it changes, so the clock trees keep their route. Both extract in a
  session of their own (a1ef14e, 87ee7fa).
- The tile's tree, global-route and final stages read the constraints
  after the parasitics that they time (87ddc24).
- The clock stage and the routed ECO, when their route stops on a tile
  pin without an access point, take up the nets of every pin within 5 um
  of it on all tiles and start again (bf4fcc0; `flow/scripts/route_access.tcl`).
- The top's routes keep a quarter of the tracks of M2 to M6 for the
  detailed router, in place of 0.3 (24e70cc, 2b356bf). At 0.3 the first
  release run of Release 1.1 stopped at the top's global route, one track
  short in 16 gcells at the mouth of the channel between tiles 1 and 2
  (`runs/release_1_1.rst`).
- The top's own Liberty views carry derated check tables on both clocks,
  and the hand-off's read-back check fails a view without them (ea55fd0).
- `make scan-enable-timing` times hold at every SE pin at SS and FF, with
  a 60 ps minimum input delay at the tile (3aa11a8, 768f155).
- The clock stage's second step, which sizes each tile pin's driver, runs
  in the routed ECO's first round and shares its route, and the top's
  layout stages run at 12 threads (6ad8587). The top so calls the router
  three times in all where it called it four to six times.
- The top's north margin is 10 um (a75db60).
- The tile's LEF abstract shows the detailed router's patches in its pin
  bands, and each level's GDS draws its pins on their metal as well as on
  the pin datatype (96e47ed). The first fetch-sample top failed its drc
  where a top via met a tile patch that the abstract had left out.
- The global placement stage cuts the rows of the channels and end margins
  from 10 um west of the tiles' east edge to 1 um east of it, with their
  taps, so the strip's cells stay out of the channels' east ends, which
  every net of the tiles' north pins passes (f57f0d3).
- The top's repairs at placement, tree and global route buffer every net
  over 120 um, and the routed ECO's repair_design keeps 3% of a limit in
  hand, not a tenth (0d24b98). Long strip nets that the global route's
  estimate passed had come out of extraction up to 56 ps over the slew
  limit, and the ECO's buffers on them could not be routed.

## Open items

- The drc deck runs on 191 of the die's 952 windows, so the top's drc
  pass covers those windows alone. A probe of the build before the drawn
  pins (outside the project, drawing datatype alone) had found eight places
  on M5 and seven on M6 under 40 nm at the tile's edges whose kind was not
  worked out; no later probe looked for them.
- The flow gives its congestion report files to `global_route
  -end_incremental`, which does not write them, while each `global_route
  -start_incremental` writes the report of the stage's first global route
  into a file named by the byte 0x04 in the working folder (run
  lsu_top_sample_reset_c). Giving the file to `-start_incremental` instead
  changes inputs of the top's global-route, clock and ECO stages, so it
  waits for the next rebuild of the top; until then a build leaves that
  file in the checkout.
- The global placement stage cuts the channels' rows from 10 um west of the
  tiles' east edge, and removes the 86 taps there. The top's sign-off
  passed without them; no check of the distance from a cell to its
  nearest tap was read for this.
- When the ECO's first round sizes the tiles' clock drivers and later
  rounds miss their margins, the stage may keep round 0's database, which
  lacks those sizes. The builds of a75db60 and 0d24b98 met their margins
  in round 1.
- `make fetch-skew` forces signals inside the top, so the sign-off's
  gate-level and mutant runs do not run `test=fetch_skew`. It models the
  bits falling to 0 within one `ring_clk` cycle, and with the counts it
  reaches (up to about 0x160) bits 31:16 of the counters are never 1 there.
- The top's layout now runs at 12 threads. A second top build at that
  count has not been compared with this one, so the repeatability shown at
  8 threads (`runs/lsu_top_repeat_compare_be3ebf3.txt`) is not shown at 12.
- Later calls of the router on the routed top have stopped at once on a
  tile pin without an access point (DRT-1231): on u_tile_0/rsp_data[10] in
  the builds of be3ebf3, on u_tile_7/rsp_data[18] in the build of a75db60
  and on u_tile_3/rsp_tag[1] in the ECO of the build of f57f0d3. Each stop
  costs a start of the router, and the 344 nets near the pin are routed
  again (design review, row 47). The build of 0d24b98 had no such stop.
- The routed ECO still buffers a net whose slew extraction puts within 3%
  of its limit, and the route of those buffers' nets holds every other net
  in place. Two such buffers routed clean in run lsu_top_sample_reset_c;
  27 did not in run lsu_top_sample_reset_b. With the 120 um limit, 5 pins
  still came out of extraction over the limit, the worst at 339.9 ps; the
  lengths of their nets were not read.
- The clock nets route together with the signal nets in the detailed
  route, not before them, since the router takes no set of nets to route
  first. They keep that route through the clock stage's and the ECO's
  routes of changed nets.
- With the clock rule on all its clock nets, the tile's rebuild came out
  at -1.1 ps after its route (Release 1.0: +20.7 ps). With the rule on its
  trunks alone (ad2d14b) it came out at +22.9 ps setup and +2.3 ps hold in
  its own final timing, the hold on a scan input into a flop clocked 53 ps
  after the tile's mean. That tile's own sign-off ended SIGNOFF PASS with
  hold +2.2 ps at SS (Release 1.0: +13.8 ps worst). Both release runs of
  Release 1.1 rebuilt it to the same figures. The tile has no timing repair
  after its route (design review, row 48).
- `flow/scripts/route_access.tcl` repeats the retry loop of `route_again`
  in `route_repair.tcl`, which the detailed-route stages of both levels
  still use for their repair rounds. Merging the two changes an input of
  those stages and so rebuilds both levels from their detailed route; it
  waits for the next release run.
- The second release run of Release 1.1 began at 2b356bf and went on at
  bf4fcc0 from the top's clock stage, so it is not a run of one commit from
  an empty folder (`runs/release_1_1.rst`).
- The Release 1.0 hand-off's Liberty views predate the derated check tables
  of the top and the comment that the hand-off check reads, so they fail
  `make handoff-extras` at later commits until they are written again.
- write_timing_model's arcs depend on what the session timed before it:
  with a mean arrival measured ahead of it, the tile's SS clock-to-output
  arcs came out 11.5 ps slower. The views are written first, as before.
- Reset nets built by repair at placement (54 to 80 loads) are 1.5 to 1.9
  times slower after routing than placement's estimate. The ECO's first round
  mends them (`runs/lsu_top_closure.rst`).
- The tile's `scan_en` port drives six status flops without a buffer.
  The tile meets hold at its scan-enable pins only with the 60 ps minimum
  input delay that the top's tree gives it (at least 152.3 ps at FF on the
  release build), and a top that drives it sooner must buffer it.
- The bench's runs take 43 to 49 s together against the command's 40 s
  guide, most of it the `counters` run. The command notes it and passes.
