# Valet-LSU

Valet-LSU is the load-store tile array of one subsystem of a spatial dataflow
accelerator, built in the ASAP7 kit for 800 MHz at the slow corner (SS, 0.63 V,
100 C). Eight hardened `lsu_tile` partitions on the switched rail `VDD_TILE` take
32-bit address tokens on four load channels each, merge loads to one doubleword
in a 16-entry miss table, and return the loaded values in token order. The top,
`lsu_top`, holds the crossbar to four cache bank ports, the isolation clamps and a
register ring on its own clock, all on the always-on rail `VDD`.

![Routed lsu_tile, 126.36 x 63.18 um (run lsu_tile_bands_c, commit ac0e201)](runs/lsu_tile_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and the
hand-off in `doc/integration.rst`. The RTL is frozen as of commit 2ee1451.

## Status

`lsu_tile` was rebuilt with pin bands along its pinned edges (the top's
router sees the tile's real shapes there and free metal above the pins). It
routes clean and its whole sign-off run ends SIGNOFF PASS (run
lsu_tile_bands_c, built at commit ac0e201, recorded in a6f8af3), but it
routes at 59.9% utilization against the specification's 58%. `lsu_top`, on
that tile's views, now routes clean as well: its detailed route converged to
no violation in 18.5 minutes (run lsu_top_bands_b, commit 44a0915). Its new
timing ECO stage after the route crashes (segmentation fault), so make gives
the top no fill, GDS, sign-off run, IR drop or views yet
(`runs/lsu_top_bands.rst`). The design as a whole is not signed off.

## Targets against results

Figures come from the run named, on the commit given. "signoff lsu_tile" is the
whole `signoff run signoff/lsu_tile.toml --record` of the routed tile
(`runs/signoff.csv`); "bench" is `signoff run --only lock,design,bench` of the
level; the top's layout figures are from the flow's own reports of the runs
named (`runs/runs.csv`). Figures of the top rest on the tile's Liberty and LEF
views and on estimated parasitics, so they are estimates.

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, tile | 1.25 ns, setup and hold met | setup +12.5 ps (SS), hold +9.3 ps (FF), all modes and corners | signoff lsu_tile (lsu_tile_bands_c) | a6f8af3 |
| Core clock at SS, top | 1.25 ns | +15.9 ps and hold +0.6 ps after repair at global route; routed clean; +8.5 ps and hold -0.6 ps from the final stage run by hand on the route (flow estimate, extracted, not a sign-off figure) | lsu_top_bands_b | 44a0915 |
| Tile outline | 2:1 rectangle | 126.36 x 63.18 um | signoff lsu_tile | a6f8af3 |
| Tile utilization | 58% | 59.9% routed (miss); 57.86% at global route in the restitch trial | lsu_tile_bands_c | ac0e201 |
| Tile routing layers | M1 to M6 | signals on M2 to M6, supply pins on M6 | signoff lsu_tile | a6f8af3 |
| Tile IR drop share | 0.6% | 0.20% (VSS), 0.19% (VDD) | signoff lsu_tile | a6f8af3 |
| Top IR drop share | 1.8% | not run (no top GDS) | | |
| Tile cells | about 26,000 | 22,452 synthesized (depth 24, the largest allowed), 31,155 placed | signoff lsu_tile | a6f8af3 |
| Top cells | about 16,000 | 18,671 synthesized, 29,057 routed (final stage run by hand) | lsu_top_bands_b | 44a0915 |
| Array cells placed | about 224,000 (an estimate) | 278,297 (8 x 31,155 + 29,057), +24% | lsu_top_bands_b | 44a0915 |
| SLVT share | at most 28% | tile 0.1%, top 0.1% | flow reports | 44a0915 |
| Channels between tiles | at most 10 um | 6.13 um | lsu_top floorplan | 44a0915 |
| Top outline | tiles in one column, strip to the east | 164.392 x 564.492 um, strip 34 um | lsu_top floorplan | 44a0915 |
| Request latency | at most 5 cycles | 4 | bench lsu_top | 50ce7d5 |
| Response latency | at most 6 cycles | 4 | bench lsu_top | 50ce7d5 |
| Tile issue rate, four channels | at least 950 per kcycle | 1000 | signoff lsu_tile | a6f8af3 |
| One tile streaming alone | at least 950 per kcycle | 1000 | bench lsu_top | b2c4938 |
| Two tiles on each bank | at least 3,800 per kcycle | 4000 | bench lsu_top | b2c4938 |
| Power-down simulation | no unknown output, traffic resumes | pass on the earlier routed tile's netlist and the top's netlist after global routing; not run on the banded tile or a routed top | powerdown-sim | d92f1e5 |
| Scan shift, every chain of both levels at once | every chain shifts through the clamps | pass on the earlier routed tile's netlist with the top's netlist after global routing; not run on the banded tile | scan-shift-sim-top | 8dca5d2 |
| Coverage and mutants, tile | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 20 of 20 | signoff lsu_tile | a6f8af3 |
| Clock offset, tiles to top at SS | within 30 ps | +0.3 to +23.6 ps (flow estimate at the clock tree stage); clock report on extracted parasitics not run | lsu_top_bands_b | 44a0915 |
| Coverage and mutants, top | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 20 of 20 | signoff --only coverage,mutants | b2c4938 |

## Building

Tools: Yosys (with `read_slang`), OpenROAD, KLayout, Verilator, Icarus Verilog,
rumur (for the models) and the `signoff` command, which is the project's
sign-off and must be installed on the machine. `build/` holds every result and is
never committed. `make ci` last passed in a fresh clone with an empty HOME on
commit 5211f55 (`.ci/run`, 12 minutes, "ci: 7 passed, 0 failed"), with the
floorplan check passing on the banded tile and failing on both of its faults.

| Command | What it does |
|---|---|
| `make ci` | the test command: design, bench, mutants and coverage of both levels by `signoff`, the tile through placement with its abstract, the top's synthesis, early constraint checks of both levels, and the floorplan check with its fault |
| `make tile-final`, `make tile-abstract ABSTRACT_SOURCE=6_final` | the tile to GDS and its LEF and Liberty for SS, TT and FF |
| `make top-top_final TOP_BUILD=build/lsu_top` | the top through routing, the timing ECO on the extracted route, fill and GDS (the ECO stage crashes for now) |
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, the constraints of every mode and the UPF of each level, from its final database, in `build/handoff/lsu_tile` and `build/handoff/lsu_top` |
| `signoff run signoff/lsu_tile.toml` | the tile's whole sign-off |
| `make signoff` | both levels rebuilt to GDS with their hand-off, the whole sign-off of each and the project's own checks, with a PASS or FAIL line for every step (hours, outside CI) |
| `make powerdown-sim reset-x-sim scan-shift-sim sim-selftest upf-check` | the project's own gate-level checks, each seen to fail on a broken input |
| `make flat-timing clock-report` | flat timing of both levels in every mode at SS and FF, and clock arrivals at every register; `make flat-timing-fault` shows both failing on broken inputs |
| `make check-targets` | the specification's targets that `signoff` does not measure; `make check-targets-fault` shows it failing |
| `make -C model` | the two Murphi models |

## Open items

The open items stand in `signoff/pending` with their figures:

- The routed tile is at 59.9% against 58% (`runs/lsu_tile_outline.rst`). The
  growth is hold buffers on scan links between clock leaves. A trial that
  stitches the chains again along the leaves after the tree cut the hold
  buffers after the tree from 4,293 to 732 and reached 57.86% at global
  route on a 123.66 x 61.83 um outline (`runs/lsu_tile_restitch_trial.rst`,
  script `flow/scripts/scan_restitch.tcl`, not yet in the flow); its
  detailed route with the present pin bands has not run.
- The top routes clean, but its timing ECO stage (`5_3_top_eco`) inserted 32
  buffers and then crashed in its reroute (checkConnectivity breaks, then a
  segmentation fault), so make stops there. The top therefore has no fill,
  GDS, sign-off run, IR drop or views from make; the final stage run by hand
  on the route read +8.5 ps of setup and -0.6 ps of hold
  (`runs/lsu_top_bands.rst`).
- Flat timing (`make flat-timing`) and the clock report need the top's final
  SPEF. The specification now bounds each tile's mean clock arrival within
  30 ps of the top's at SS, and the clock report fails beyond it (seen to
  fail on a tile clocked late, `make flat-timing-fault`); on extracted
  parasitics it has not run yet.
- The tile's views used by the top's last run were written by the abstract
  step's own command: the route repair script, an input of the tile's
  detailed-route stage, changed after the tile was routed, so make will route
  the tile again (with the same result expected, since its route needed no
  repair) before it writes views.
- The gate-level simulations (power-down, four-state reset, scan shift) have
  not run on the banded tile or on a routed top.
- `make check-targets` fails on the tile's utilization and on the missing top
  IR results.
