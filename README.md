# Valet-LSU

Valet-LSU is the load-store tile array of one subsystem of a spatial dataflow
accelerator, built in the ASAP7 kit for 800 MHz at the slow corner (SS, 0.63 V,
100 C). Eight hardened `lsu_tile` partitions on the switched rail `VDD_TILE` take
32-bit address tokens on four load channels each, merge loads to one doubleword
in a 16-entry miss table, and return the loaded values in token order. The top,
`lsu_top`, holds the crossbar to four cache bank ports, the isolation clamps and a
register ring on its own clock, all on the always-on rail `VDD`.

![Routed lsu_tile, 122.04 x 61.02 um](runs/lsu_tile_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and the
hand-off in `doc/integration.rst`.

## Status

`lsu_tile` is routed to GDS and its whole sign-off run ends SIGNOFF PASS, but its
routed utilization (62.3%) is above the specification's 58%. `lsu_top` is placed
and has both clock trees on the routed tile's views with setup met at SS, but is
not routed: global routing does not converge. The power-down simulation passes
on the routed tile and the placed top. The tile's sign-off is that of commit
7024cda; two later changes (the skids' load rule, whose logic in the tile is
unchanged, and chains that end on a reset register) take effect at its next
rebuild. The design as a whole is not signed off, and the RTL is not frozen.

## Targets against results

Figures come from the run named, on the commit given. "signoff lsu_tile" is the
whole `signoff run signoff/lsu_tile.toml`; "bench" is `signoff run --only
lock,design,bench` of the level; the top's layout figures are from the flow's own
reports of the runs named (`runs/runs.csv`).

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, tile | 1.25 ns, setup and hold met | setup +13.0 ps, hold +4.9 ps (FF), all modes and corners | signoff lsu_tile | 7024cda |
| Core clock at SS, top | 1.25 ns | +9.8 ps placed, +19.9 ps after the trees (hold +6.4 ps); not routed | lsu_top_skid_load_free | 2ee1451 |
| Tile outline | 2:1 rectangle | 122.04 x 61.02 um | signoff lsu_tile | 7024cda |
| Tile utilization | 58% | 62.3% routed (miss) | signoff lsu_tile | 7024cda |
| Tile routing layers | M1 to M6 | signals on M2 to M6, supply pins on M6 | signoff lsu_tile | 7024cda |
| Tile IR drop share | 0.6% | 0.33% | signoff lsu_tile | 7024cda |
| Top IR drop share | 1.8% | not run | | |
| Tile cells | about 26,000 | 22,396 synthesized (depth 24, the largest allowed), 29,264 placed | signoff lsu_tile | 7024cda |
| Top cells | about 16,000 | 18,671 synthesized, 23,916 placed | lsu_top_skid_load_free | 2ee1451 |
| Array cells placed | about 224,000 | 258,028 (8 x 29,264 + 23,916), from the two levels' runs | lsu_top_skid_load_free | 2ee1451 |
| SLVT share | at most 28% | tile 0.2%, top 0.1% | flow reports | 2ee1451 |
| Channels between tiles | at most 10 um | 6.18 um | lsu_top floorplan | 6e0be72 |
| Request latency | at most 5 cycles | 4 | bench lsu_top | 50ce7d5 |
| Response latency | at most 6 cycles | 4 | bench lsu_top | 50ce7d5 |
| Tile issue rate, four channels | at least 950 per kcycle | 1000 | bench lsu_tile | 50ce7d5 |
| One tile streaming alone | at least 950 per kcycle | 1000 | bench lsu_top | 50ce7d5 |
| Two tiles on each bank | at least 3,800 per kcycle | 4000 | bench lsu_top | 50ce7d5 |
| Power-down simulation | no unknown output, traffic resumes | pass on the routed tile and the placed top, not yet on a routed top | powerdown-sim | 20af4a6 |
| Scan shift, all 37 chains at once | every chain shifts through the clamps | pass on the routed tile and the placed top, lengths as the flow reports | scan-shift-sim-top | 20af4a6 |
| Coverage and mutants, tile | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 20 of 20 | signoff lsu_tile | 7024cda |
| Coverage and mutants, top | 90%; 26 of 30 and 14 of 20 | 100%; 29 of 30, 20 of 20 | signoff --only coverage,mutants | 50ce7d5 |

## Building

Tools: Yosys (with `read_slang`), OpenROAD, KLayout, Verilator, Icarus Verilog,
rumur (for the models) and the `signoff` command, which is the project's
sign-off and must be installed on the machine. `build/` holds every result and is
never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: design, bench and mutants of both levels by `signoff`, the tile through placement with its abstract, the top's synthesis, early constraint checks of both levels, and the floorplan check with its fault |
| `make tile-final`, `make tile-abstract ABSTRACT_SOURCE=6_final` | the tile to GDS and its LEF and Liberty for SS, TT and FF |
| `make top-top_cts TOP_BUILD=build/lsu_top` | the top through its clock trees |
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, the constraints of every mode and the UPF of each level, from its final database, in `build/handoff/lsu_tile` and `build/handoff/lsu_top` |
| `signoff run signoff/lsu_tile.toml` | the tile's whole sign-off |
| `make signoff` | both levels rebuilt to GDS with their hand-off, the whole sign-off of each and the project's own checks, with a PASS or FAIL line for every step (hours, outside CI) |
| `make powerdown-sim reset-x-sim scan-shift-sim sim-selftest upf-check` | the project's own gate-level checks, each seen to fail on a broken input |
| `make -C model` | the two Murphi models |

## Open items

The open items stand in `signoff/pending` with their figures:

- The routed tile is at 62.3% against 58%. Most of the growth is 3,789 hold
  buffers on scan links that are stitched by location alone.
- The top does not route. Global routing of the clock-tree database leaves
  49,448 overflows, nearly all vertical over the tile column in the middle third,
  where the buses between the strip and the bank logic need more than M7 gives.
- No hand-off target (`make signoff`, the top's views) exists yet, and the top's
  sign-off, IR drop and power-down simulation on final netlists have not run.
