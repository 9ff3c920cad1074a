# Valet-LSU

Valet-LSU is the load-store tile array of one subsystem of a spatial dataflow
accelerator, built in the ASAP7 kit for 800 MHz at the slow corner (SS, 0.63 V,
100 C). Eight hardened `lsu_tile` partitions on the switched rail `VDD_TILE` take
32-bit address tokens on four load channels each, merge loads to one doubleword
in a 16-entry miss table, and return the loaded values in token order. The top,
`lsu_top`, holds the crossbar to four cache bank ports, the isolation clamps and a
register ring on its own clock, all on the always-on rail `VDD`.

![Routed lsu_tile, 123.66 x 61.83 um (run lsu_tile_restitch_b, commit e05b80c)](runs/lsu_tile_routed.png)

![Routed lsu_top, 161.692 x 553.734 um, eight tiles in a column and the strip to the east (run lsu_top_restitch_i, commit 97a88e2)](runs/lsu_top_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and the
hand-off in `doc/integration.rst`. The RTL is frozen as of commit 2ee1451.

## Status

`lsu_tile` stitches its scan chains along the clock tree's leaves after the
tree, which let a 123.66 x 61.83 um outline route clean at 57.9%
utilization. Its whole sign-off run ends SIGNOFF PASS (run
lsu_tile_restitch_b, built at commit e05b80c, recorded in 313b5d8;
`runs/lsu_tile_restitch.rst`), and a rebuild from an empty build folder in
a fresh clone gave the same figures. `lsu_top`, on that tile's views, goes
through make to GDS: routing, a timing ECO in rounds on the extracted
route, a threshold-flavor ECO, fill and GDS (run lsu_top_restitch_i,
commit 97a88e2; `runs/lsu_top_restitch.rst`). Its clock tree moves each far
sink group onto the nearest leaf, and its placement moves an output port's
buffer beside its port when it lies over 50 um away. Its whole sign-off run ends SIGNOFF PASS
(recorded in c4ee6f0): setup +13.6 ps at SS and hold +6.9 ps at FF in every
mode, clock port skew 23.8 ps against 62.5 ps, static drop 1.35% at most,
DRC clean. Both levels are therefore signed off by the command, the top
timed on the tile's Liberty views. The clock report puts every tile's
registers within 30 ps of the top's mean at SS, and the power-down,
four-state reset, scan-shift and UPF checks pass on both final netlists.
Flat timing across both levels fails at SS by 5.0 ps in func and by 1.5 ps
in tiles_off (see Open items), so the design as a whole is not yet signed
off.

## Targets against results

Figures come from the run named, on the commit given. "signoff lsu_tile" is the
whole `signoff run signoff/lsu_tile.toml --record` of the routed tile of run
lsu_tile_restitch_b (built at e05b80c, recorded in 313b5d8), and "signoff
lsu_top" the whole `signoff run signoff/lsu_top.toml --record` of the top of
run lsu_top_restitch_i (built at 97a88e2, recorded in c4ee6f0; both in
`runs/signoff.csv`). The top's sign-off times each tile by its Liberty view;
"flat" figures come from `make flat-timing` on both final netlists and their
extracted parasitics. "bench" is `signoff run --only lock,design,bench` of
the level.

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, tile | 1.25 ns, setup and hold met | setup +20.7 ps (SS), hold +13.8 ps (FF), all modes and corners | signoff lsu_tile (lsu_tile_restitch_b) | 313b5d8 |
| Core clock at SS, top | 1.25 ns | setup +13.6 ps (SS), hold +6.9 ps (FF), every mode and corner, on the tile's views; flat across both levels: -5.0 ps between the levels in func and -1.5 ps inside the top in tiles_off at SS (misses), hold +6.9 ps inside the top and +11.6 ps between the levels at FF, tile +20.7 / +13.9 ps | signoff lsu_top (lsu_top_restitch_i); make flat-timing (lsu_top_restitch_i) | c4ee6f0; 97a88e2 |
| Tile outline | 2:1 rectangle | 123.66 x 61.83 um | signoff lsu_tile | 313b5d8 |
| Tile utilization | 58% | 57.9% routed (4,309 um2 of cells and taps in 7,447 um2 of core) | lsu_tile_restitch_b | e05b80c |
| Tile routing layers | M1 to M6 | signals on M2 to M6, supply pins on M6 | signoff lsu_tile | 313b5d8 |
| Tile IR drop share | 0.6% | 0.39% (VSS), 0.37% (VDD) | signoff lsu_tile | 313b5d8 |
| Top IR drop share | 1.8% | 1.30% (VSS), 1.35% (VDD_TILE), 0.76% (VDD); at 1.25 x peak with the tile's share: 2.11%, 2.15%, 0.95% against 3% | signoff lsu_top; make check-targets | c4ee6f0 |
| Tile cells | about 26,000 | 22,452 synthesized (depth 24, the largest allowed), 26,402 placed | signoff lsu_tile | 313b5d8 |
| Top cells | about 16,000 | 18,671 synthesized, 27,433 placed | signoff lsu_top | c4ee6f0 |
| Array cells placed | about 224,000 (an estimate) | 238,649 (8 x 26,402 + 27,433), +6.5% | make check-targets | c4ee6f0 |
| SLVT share | at most 28% | tile 0.3%, top 0.0% (4 cells), array 0.2% | make check-targets | c4ee6f0 |
| Channels between tiles | at most 10 um | 6.138 um | make check-targets | c4ee6f0 |
| Top outline | tiles in one column, strip to the east | 161.692 x 553.734 um, strip 34 um | signoff lsu_top | c4ee6f0 |
| Request latency | at most 5 cycles | 4 | bench lsu_top | 50ce7d5 |
| Response latency | at most 6 cycles | 4 | bench lsu_top | 50ce7d5 |
| Tile issue rate, four channels | at least 950 per kcycle | 1000 | signoff lsu_tile | 313b5d8 |
| One tile streaming alone | at least 950 per kcycle | 1000 | bench lsu_top | b2c4938 |
| Two tiles on each bank | at least 3,800 per kcycle | 4000 | bench lsu_top | b2c4938 |
| Power-down simulation | no unknown output, traffic resumes | pass on both final netlists | powerdown-sim (lsu_top_restitch_i) | 97a88e2 |
| Scan shift, every chain of both levels at once | every chain shifts through the clamps | pass on both final netlists (tile alone too) | scan-shift-sim-top, scan-shift-sim (lsu_top_restitch_i) | 97a88e2 |
| Coverage and mutants, tile | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 20 of 20 | signoff lsu_tile | 313b5d8 |
| Clock port skew, top | 62.5 ps at each corner | 23.8 ps at SS (`u_isolation_0.iso_q` at 683.8 ps, mean 660.0 ps), 23.2 ps at TT and FF; 0 of 1,558 port registers over | signoff lsu_top | c4ee6f0 |
| Four-state reset | no unknown control output | pass on both final netlists | reset-x-sim (lsu_top_restitch_i) | 97a88e2 |
| Clock offset, tiles to top at SS | within 30 ps | -7.9 to +24.5 ps on extracted parasitics (FF: +17.4 to +29.7 ps, reported only) | make clock-report (lsu_top_restitch_i) | 97a88e2 |
| Coverage and mutants, top | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 20 of 20 | signoff lsu_top | c4ee6f0 |

## Building

Tools: Yosys (with `read_slang`), OpenROAD, KLayout, Verilator, Icarus Verilog,
rumur (for the models) and the `signoff` command, which is the project's
sign-off and must be installed on the machine. `build/` holds every result and is
never committed. `make ci` last passed in a fresh clone with an empty HOME on
commit 2ddbce2 (`.ci/run`, 15 minutes), with the flat-timing rows in
`signoff/pending`. Its last line was a fixed text then. It now counts the PASS
and FAIL records that its seven steps leave in `build/ci` and exits non-zero
when one of them failed. `make ci` has not been run since that change.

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

## Open items

- The fixes for flat timing are in the flow, but no layout with them has been
  signed off yet. On run lsu_top_restitch_i's layout, `make flat-timing`
  with the new budget reference gives tiles_off at SS +13.6 ps (the top
  sign-off's figure) and func at SS still -5.0 ps at 22 endpoints, so flat
  timing still fails there. The causes and the fixes are in
  `runs/lsu_top_closure.rst`.
- Run lsu_top_closure_a (commit ce3c845), the first top with the mended tile
  views, the clamp-enable trees and the moved isolation clocks, stopped at
  the threshold-flavor ECO: 50 scan-enable pins at the north end (the
  `cfg_region` registers and ring station 7) over the 320 ps slew limit, and
  setup -18.5 ps after the ECO's third round. The release run (`make
  signoff` in a fresh clone at ce3c845) stopped at the same step, with every
  step after it not run. The `flat-timing` rows stay in `signoff/pending`.
- The top's signed-off layout is still run lsu_top_restitch_i (SIGNOFF PASS,
  recorded in c4ee6f0), on the tile's old views, whose checks lacked the
  tile's derates.
- The top's own Liberty views (hand-off) keep `write_timing_model`'s scalar
  checks without derates.
- `make ci` now counts its steps' records, and has not been run since that
  change.
