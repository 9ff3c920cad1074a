# Valet-LSU

Valet-LSU is the load-store tile array of one subsystem of a spatial dataflow
accelerator, built in the ASAP7 kit for 800 MHz at the slow corner (SS, 0.63 V,
100 C). Eight hardened `lsu_tile` partitions on the switched rail `VDD_TILE` take
32-bit address tokens on four load channels each, merge loads to one doubleword
in a 16-entry miss table, and return the loaded values in token order. The top,
`lsu_top`, holds the crossbar to four cache bank ports, the isolation clamps and a
register ring on its own clock, all on the always-on rail `VDD`.

![Routed lsu_tile, 126.36 x 63.18 um](runs/lsu_tile_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and the
hand-off in `doc/integration.rst`. The RTL is frozen as of commit 2ee1451.

## Status

`lsu_tile` is routed to GDS and its whole sign-off run ends SIGNOFF PASS
(commit f47a4b6), but it routes at 59.9% utilization against the
specification's 58%. `lsu_top` is placed on the routed tile's views, has both
clock trees with the tiles balanced to the top's registers, and routes
globally with no overflow and setup met, but its detailed route does not
converge (about 4,100 violations after 18 iterations), so the top has no GDS
and no sign-off run yet. The design as a whole is not signed off.

## Targets against results

Figures come from the run named, on the commit given. "signoff lsu_tile" is the
whole `signoff run signoff/lsu_tile.toml --record` of the routed tile
(`runs/signoff.csv`); "bench" is `signoff run --only lock,design,bench` of the
level; the top's layout figures are from the flow's own reports of the runs
named (`runs/runs.csv`). Figures of the top rest on the tile's Liberty and LEF
views and on estimated parasitics, so they are estimates.

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, tile | 1.25 ns, setup and hold met | setup +15.7 ps (SS), hold +9.3 ps (FF), all modes and corners | signoff lsu_tile | f47a4b6 |
| Core clock at SS, top | 1.25 ns | +13.2 ps after the trees, +2.7 ps after repair at global route (hold +3.4 ps); not detail-routed | lsu_top_final | 1c471de |
| Tile outline | 2:1 rectangle | 126.36 x 63.18 um | signoff lsu_tile | f47a4b6 |
| Tile utilization | 58% | 59.9% routed (miss) | lsu_tile_outline_118 | b5f43c2 |
| Tile routing layers | M1 to M6 | signals on M2 to M6, supply pins on M6 | signoff lsu_tile | f47a4b6 |
| Tile IR drop share | 0.6% | 0.20% (VSS), 0.19% (VDD) | signoff lsu_tile | f47a4b6 |
| Top IR drop share | 1.8% | not run (no routed top) | | |
| Tile cells | about 26,000 | 22,452 synthesized (depth 24, the largest allowed), 31,145 placed | signoff lsu_tile | f47a4b6 |
| Top cells | about 16,000 | 18,671 synthesized, 23,270 placed, 29,039 after the trees and repair at global route | lsu_top_final | 1c471de |
| Array cells placed | about 224,000 (an estimate) | 278,199 (8 x 31,145 + 29,039), +24%, by `make check-targets` | lsu_top_final | 1c471de |
| SLVT share | at most 28% | tile 0.1%, top 0.0% | flow reports | 1c471de |
| Channels between tiles | at most 10 um | 6.13 um | lsu_top floorplan | 1c471de |
| Top outline | tiles in one column, strip to the east | 164.392 x 564.492 um, strip 34 um | lsu_top floorplan | 1c471de |
| Request latency | at most 5 cycles | 4 | bench lsu_top | 50ce7d5 |
| Response latency | at most 6 cycles | 4 | bench lsu_top | 50ce7d5 |
| Tile issue rate, four channels | at least 950 per kcycle | 1000 | signoff lsu_tile | f47a4b6 |
| One tile streaming alone | at least 950 per kcycle | 1000 | bench lsu_top | b2c4938 |
| Two tiles on each bank | at least 3,800 per kcycle | 4000 | bench lsu_top | b2c4938 |
| Power-down simulation | no unknown output, traffic resumes | pass on the routed tile's netlist and the top's netlist after global routing (no routed top yet) | powerdown-sim | d92f1e5 |
| Scan shift, every chain of both levels at once | every chain shifts through the clamps | pass on the routed tile's netlist with the top's netlist after global routing | scan-shift-sim-top | 8dca5d2 |
| Coverage and mutants, tile | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 20 of 20 | signoff lsu_tile | f47a4b6 |
| Coverage and mutants, top | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 20 of 20 | signoff --only coverage,mutants | b2c4938 |

## Building

Tools: Yosys (with `read_slang`), OpenROAD, KLayout, Verilator, Icarus Verilog,
rumur (for the models) and the `signoff` command, which is the project's
sign-off and must be installed on the machine. `build/` holds every result and is
never committed. `make ci` last passed in a fresh clone with an empty HOME on
commit d92f1e5, in under 20 minutes.

| Command | What it does |
|---|---|
| `make ci` | the test command: design, bench, mutants and coverage of both levels by `signoff`, the tile through placement with its abstract, the top's synthesis, early constraint checks of both levels, and the floorplan check with its fault |
| `make tile-final`, `make tile-abstract ABSTRACT_SOURCE=6_final` | the tile to GDS and its LEF and Liberty for SS, TT and FF |
| `make top-top_final TOP_BUILD=build/lsu_top` | the top through routing, fill and GDS (its detailed route does not converge yet) |
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, the constraints of every mode and the UPF of each level, from its final database, in `build/handoff/lsu_tile` and `build/handoff/lsu_top` |
| `signoff run signoff/lsu_tile.toml` | the tile's whole sign-off |
| `make signoff` | both levels rebuilt to GDS with their hand-off, the whole sign-off of each and the project's own checks, with a PASS or FAIL line for every step (hours, outside CI) |
| `make powerdown-sim reset-x-sim scan-shift-sim sim-selftest upf-check` | the project's own gate-level checks, each seen to fail on a broken input |
| `make flat-timing clock-report` | flat timing of both levels in every mode at SS and FF, and clock arrivals at every register; `make flat-timing-fault` shows both failing on broken inputs |
| `make check-targets` | the specification's targets that `signoff` does not measure; `make check-targets-fault` shows it failing |
| `make -C model` | the two Murphi models |

## Open items

The open items stand in `signoff/pending` with their figures:

- The routed tile is at 59.9% against 58%. Three outlines were tried
  (`runs/lsu_tile_outline.rst`); most of the growth is hold buffers on scan
  links that are stitched by location alone, and ordering the chains along
  the clock tree's leaves is the next step.
- The top's detailed route does not converge. Global routing is clean on a
  34 um strip (`runs/lsu_top_routing.rst`), and every tile pin has an access
  point, but about 4,100 violations remain after 18 iterations, nearly all
  spacing between the top's wires and the tiles' edge pins and the slivers of
  obstruction between the pin windows (`runs/lsu_top_final_pass.rst`). The top
  therefore has no fill, GDS, extracted timing, sign-off run, IR drop or views
  yet, and `make signoff` stops at its final stage.
- Flat timing (`make flat-timing`) and the clock report need the top's SPEF.
  A development run on the global-route database with estimated parasitics put
  each tile's registers within -2.4 to +29.8 ps of the top's at SS and +17.6
  to +37.7 ps at FF. The specification gives no tolerance for that offset yet.
- `make check-targets` fails on the tile's utilization and on the missing top
  IR results; its other items pass.
