# Valet-LSU

Valet-LSU is the load-store tile array of one subsystem of a spatial dataflow
accelerator, built in the ASAP7 kit for 800 MHz at the slow corner (SS, 0.63 V,
100 C). Eight hardened `lsu_tile` partitions on the switched rail `VDD_TILE` take
32-bit address tokens on four load channels each, merge loads to one doubleword
in a 16-entry miss table, and return the loaded values in token order. The top,
`lsu_top`, holds the crossbar to four cache bank ports, the isolation clamps and a
register ring on its own clock, all on the always-on rail `VDD`.

![Routed lsu_tile, 123.66 x 61.83 um (run lsu_tile_restitch_b, commit e05b80c)](runs/lsu_tile_routed.png)

![Routed lsu_top, 161.692 x 553.734 um, eight tiles in a column and the strip to the east (run lsu_top_restitch_d, commit 4a53ea9)](runs/lsu_top_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and the
hand-off in `doc/integration.rst`. The RTL is frozen as of commit 2ee1451.

## Status

`lsu_tile` now stitches its scan chains again along the clock tree's leaves
after the tree, which cut its hold buffers and let a 123.66 x 61.83 um
outline route clean at 57.9% utilization. Its whole sign-off run ends
SIGNOFF PASS (run lsu_tile_restitch_b, built at commit e05b80c, recorded in
313b5d8; `runs/lsu_tile_restitch.rst`). `lsu_top`, on that tile's views,
goes through make to GDS for the first time: routing, a timing ECO in rounds
on the extracted route, a threshold-flavor ECO, fill and GDS
(`runs/lsu_top_restitch.rst`, run lsu_top_restitch_d, commit 4a53ea9).
Its whole sign-off run passes 28 checks, among them slack in every mode and
corner, drc, lvs, routing, electrical, ir and levels, and fails one: clock
port skew of the eight isolation registers (97.0 ps against 62.5 ps at SS),
listed in `signoff/pending` (with that row, `signoff run signoff/lsu_top.toml
--only clocks` reads OPEN). Flat timing across both levels passes in every
mode at SS and FF, the clock report puts every tile within 30 ps of the
top's mean at SS, the power-down, four-state reset and scan-shift
simulations pass on both final netlists, and `make check-targets` passes
every target. The design as a whole is not signed off: the top's verdict is
SIGNOFF FAIL on that one check.

## Targets against results

Figures come from the run named, on the commit given. "signoff lsu_tile" is the
whole `signoff run signoff/lsu_tile.toml --record` of the routed tile of run
lsu_tile_restitch_b (built at e05b80c, recorded in 313b5d8), and "signoff
lsu_top" the whole `signoff run signoff/lsu_top.toml --record` of the top of
run lsu_top_restitch_d (built at 4a53ea9, recorded in 3089504; both in
`runs/signoff.csv`). The top's sign-off times each tile by its Liberty view;
"flat" figures come from `make flat-timing` on both final netlists and their
extracted parasitics. "bench" is `signoff run --only lock,design,bench` of
the level.

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, tile | 1.25 ns, setup and hold met | setup +20.7 ps (SS), hold +13.8 ps (FF), all modes and corners | signoff lsu_tile (lsu_tile_restitch_b) | 313b5d8 |
| Core clock at SS, top | 1.25 ns | setup +5.6 ps (SS), hold +1.2 ps (FF), every mode and corner, on the tile's views; flat across both levels: top +0.5 ps setup, +1.2 ps hold, tile +20.7 / +13.9 ps | signoff lsu_top (lsu_top_restitch_d); make flat-timing | 3089504 |
| Tile outline | 2:1 rectangle | 123.66 x 61.83 um | signoff lsu_tile | 313b5d8 |
| Tile utilization | 58% | 57.9% routed (4,309 um2 of cells and taps in 7,447 um2 of core) | lsu_tile_restitch_b | e05b80c |
| Tile routing layers | M1 to M6 | signals on M2 to M6, supply pins on M6 | signoff lsu_tile | 313b5d8 |
| Tile IR drop share | 0.6% | 0.39% (VSS), 0.37% (VDD) | signoff lsu_tile | 313b5d8 |
| Top IR drop share | 1.8% | 1.47% (VSS), 1.35% (VDD_TILE), 0.82% (VDD); at 1.25 x peak with the tile's share: 2.32%, 2.15%, 1.03% against 3% | signoff lsu_top; make check-targets | 3089504 |
| Tile cells | about 26,000 | 22,452 synthesized (depth 24, the largest allowed), 26,402 placed | signoff lsu_tile | 313b5d8 |
| Top cells | about 16,000 | 18,671 synthesized, 28,379 placed | signoff lsu_top | 3089504 |
| Array cells placed | about 224,000 (an estimate) | 239,595 (8 x 26,402 + 28,379), +7.0% | make check-targets | 3089504 |
| SLVT share | at most 28% | tile 0.3%, top 0.0%, array 0.2% | make check-targets | 3089504 |
| Channels between tiles | at most 10 um | 6.138 um | make check-targets | 3089504 |
| Top outline | tiles in one column, strip to the east | 161.692 x 553.734 um, strip 34 um | signoff lsu_top | 3089504 |
| Request latency | at most 5 cycles | 4 | bench lsu_top | 50ce7d5 |
| Response latency | at most 6 cycles | 4 | bench lsu_top | 50ce7d5 |
| Tile issue rate, four channels | at least 950 per kcycle | 1000 | signoff lsu_tile | 313b5d8 |
| One tile streaming alone | at least 950 per kcycle | 1000 | bench lsu_top | b2c4938 |
| Two tiles on each bank | at least 3,800 per kcycle | 4000 | bench lsu_top | b2c4938 |
| Power-down simulation | no unknown output, traffic resumes | pass on both final netlists | powerdown-sim (lsu_top_restitch_d) | 4a53ea9 |
| Scan shift, every chain of both levels at once | every chain shifts through the clamps | pass on both final netlists (tile alone too) | scan-shift-sim-top, scan-shift-sim (lsu_top_restitch_d) | 4a53ea9 |
| Coverage and mutants, tile | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 20 of 20 | signoff lsu_tile | 313b5d8 |
| Clock port skew, top | 62.5 ps at each corner | 97.0 ps at SS on the isolation registers, 5 of 1,558 port registers over (miss, pending) | signoff lsu_top | 3089504 |
| Four-state reset | no unknown control output | pass on both final netlists | reset-x-sim (lsu_top_restitch_d) | 4a53ea9 |
| Clock offset, tiles to top at SS | within 30 ps | -11.6 to +17.9 ps on extracted parasitics (FF: +9.6 to +30.8 ps, reported only) | make clock-report (lsu_top_restitch_d) | 4a53ea9 |
| Coverage and mutants, top | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30, 20 of 20 | signoff lsu_top | 3089504 |

## Building

Tools: Yosys (with `read_slang`), OpenROAD, KLayout, Verilator, Icarus Verilog,
rumur (for the models) and the `signoff` command, which is the project's
sign-off and must be installed on the machine. `build/` holds every result and is
never committed. `make ci` last passed in a fresh clone with an empty HOME on
commit c048d2f (`.ci/run`, 17 minutes, "ci: 7 passed, 0 failed").

| Command | What it does |
|---|---|
| `make ci` | the test command: design, bench, mutants and coverage of both levels by `signoff`, the tile through placement with its abstract, the top's synthesis, early constraint checks of both levels, and the floorplan check with its fault |
| `make tile-final`, `make tile-abstract ABSTRACT_SOURCE=6_final` | the tile to GDS (with the threshold-flavor ECO after its route) and its LEF and Liberty for SS, TT and FF |
| `make top-top_final TOP_BUILD=build/lsu_top` | the top through routing, the timing ECO in rounds on the extracted route, the threshold-flavor ECO, fill and GDS |
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, the constraints of every mode and the UPF of each level, from its final database, in `build/handoff/lsu_tile` and `build/handoff/lsu_top` |
| `signoff run signoff/lsu_tile.toml` | the tile's whole sign-off |
| `make signoff` | both levels rebuilt to GDS with their hand-off, the whole sign-off of each and the project's own checks, with a PASS or FAIL line for every step (hours, outside CI) |
| `make powerdown-sim reset-x-sim scan-shift-sim sim-selftest upf-check` | the project's own gate-level checks, each seen to fail on a broken input |
| `make flat-timing clock-report` | flat timing of both levels in every mode at SS and FF, and clock arrivals at every register; `make flat-timing-fault` shows both failing on broken inputs |
| `make check-targets` | the specification's targets that `signoff` does not measure; `make check-targets-fault` shows it failing |
| `make -C model` | the two Murphi models |

## Open items

The open item stands in `signoff/pending` with its figure:

- Top clock port skew. Run lsu_top_restitch_d missed it by 97.0 ps at SS.
  Run lsu_top_restitch_e, built at cb495af, moved the far-sink buffers' input
  to the leaf buffer's input net. Its whole sign-off (--record, 28 checks
  passed) still read 77.2 ps on `u_isolation_3.iso_q`, against 62.5 ps
  allowed. Flat timing failed func at SS by -18.4 ps, because the same late
  clock reaches `u_isolation_0.iso_q` (`runs/lsu_top_restitch.rst`).
- Run lsu_top_restitch_f (commit 446af1f) moves each far sink group onto the
  nearest leaf of its tree. After its detailed route, at SS on extracted
  parasitics, every core_clk register of the top reads -28 to +24 ps from
  their mean, the isolation registers -14 to +21 ps. Its ECO ended at
  +11.5 ps setup and +6.0 ps hold after three rounds. The threshold-flavor
  stage then stopped the flow: the output port `scan_out[32]` has a 332 ps
  slew against the flow's design-wide 320 ps. Its port buffer
  `scan_out_buffer_32` was placed 340 um from the port, at the top edge,
  and the last repeater lies 210 um away. repair_design did not mend it in
  any of the three rounds. Run f has no make result past the ECO.
  A sign-off run was started by hand on its fill and GDS, written outside
  make, into `build/signoff/lsu_top_f_probe`. It had not finished when this
  was written. Fixing the slew needs the port buffers held at their ports
  after placement, and then the top rebuilt from placement.
- `make signoff` was started in a fresh clone. It was restarted at 446af1f
  after the tile's steps had passed (tile-final 63 min, byte-identical to
  run lsu_tile_restitch_b). Its top-final step meets the same stop at the
  threshold-flavor stage, so it cannot pass at this commit.

Weaknesses found and not yet mended:

- Top hold is thin: +1.2 ps at FF in sign-off and in flat timing, and flat
  setup inside the top +0.5 ps at SS (+5.6 ps on the tile's views).
- A tile's Liberty view carries no slew limit on its input pins, so the
  top's sign-off does not judge the slew that reaches a tile's pins (the
  top's ECO judges them against a design-wide limit). `make flat-timing`
  now judges every pin of the flat view against its cell's own limit; on
  run lsu_top_restitch_d's final netlists (func at SS) no pin was over,
  with 19.8 ps of slew slack left. The tiles' `scan_in` pins read 254 ps at
  most there (the top's extracted SPEF on the tile's SS view). The figure of
  350 to 380 ps at two `scan_in` pins, listed here before, was not found
  again on that run, and its source is not known.
- `make signoff` has not passed end to end: see the open items.
