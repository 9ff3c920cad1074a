Top with the stations' sample reset
===================================

Runs lsu_top_sample_reset_a and lsu_top_sample_reset_b, on this machine (15
cores) on 26 December 2026, and run lsu_top_sample_reset_c on 27 December, on the tile of ``runs/lsu_top_fetch_sample.rst``
(equal in every stage's DEF to the tile of be3ebf3).

What changed since run lsu_top_fetch_sample_b
---------------------------------------------

- RTL: the ring stations' counter sample and its match flag reset with
  ``ring_rst_n`` (commit a65489f). The top synthesized to 21,085 cells.
- The tile's LEF abstract shows the detailed router's patches in its pin
  bands (commit 96e47ed). The abstract step had read the tile's wires after
  extraction, which drops the patches, so the patch of ``out_data[114]``
  that the top's drc found 24 nm from a top via was missing. It now reads
  47,514 patches from a DEF written before extraction; the pin bands gained
  70 shapes. The abstract's Liberty views did not change.
- Each level's GDS has its pins drawn on the metal's drawing datatype as
  well as the pin datatype (commit 96e47ed, ``flow/scripts/draw_pins.py``,
  535 pin shapes in the tile). Before, the drawn metal of a tile's pin ended
  where the tile's route met it.
- The routed ECO's two early closes of its incremental global route write
  a congestion report of their own (commit 96e47ed).

The tile's GDS changed with its pins, so its sign-off ran again:
``signoff run signoff/lsu_tile.toml --record`` at 3 jobs ended "SIGNOFF PASS
lsu_tile: 27 passed" (the record check does not apply to a recording run),
drc included, in 17 minutes.

Run lsu_top_sample_reset_a (commit 96e47ed)
-------------------------------------------

The global route stopped with GRT-0116 after 50 extra iterations: 97
overflows in 34 gcells, all at the east end of the channel between tiles 2
and 3 (x 124.8 to 127.1 um, y 203.5 to 213.8 um). In the last gcell column
but one of the channel, 30 to 35 nets asked for 21 to 26 horizontal tracks.
Every net of tile 2's 116 north pins (``stat_*``, ``cfg_*``, scan) passes
there to the strip, and placement had put 80 of the strip's own cells in
the channel east of x = 120 um, response registers (``rsp_data[215]``,
``rsp_data[227]``) and repair buffers among them, some with nets to the
next channel. The other channels held 78 to 108 cells there.

Two ways of keeping cells out of that part of the channels failed at once:

- the channel and margin rows cut in the floorplan from 10 um west of the
  tiles' east edge to 1 um east of it (commit f658348): the grid generator
  stopped with PDN-0179, the VDD rails of the channel between tiles 6 and 7
  from x 102.6 to 117.67 um left unconnected;
- a hard placement blockage over the same x range and the core's height
  (commit d445160): global placement diverged at its first iteration
  (GPL-0304), in a trial on the scan stage's database.

Commit f57f0d3 cuts the same rows at the start of the global placement
stage, after the grid has connected their rails, and removes the 86 taps
that lay in the cut part. After detailed placement no cell lies in the cut
part and 254 lie in the channels' rows west of it.

Run lsu_top_sample_reset_b (commit f57f0d3)
-------------------------------------------

The top's layout stages ran at 12 threads.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - floorplan to global route
     - 12 min
     - 86 taps removed with the cut rows; no cell in the cut part after
       detailed placement. Global route with no overflow after two extra
       iterations (511,554 um); setup -37.8 ps and hold -6.8 ps before
       repair, +10.5 ps and +9.6 ps after one round
   * - detailed route
     - 63 min
     - 13,470, 1,760, 1,204, 61, 4, 4 and 0 violations in seven
       iterations; no DRT-1231 stop
   * - clock stage
     - 1 min
     - tiles -6.3 (tile 0) to +24.7 ps (tile 2) from the top registers'
       mean at SS, +17.2 to +32.5 ps at FF; no buffer; setup +3.7 ps, hold
       +3.9 ps
   * - routed ECO, round 0
     - 3 h 9 min, failed
     - 13 pins over the 320 ps slew limit, by 0.8 ps (``_26008_/B2``)
       to 56.0 ps (``place9617/A``, 376.0 ps), and 16 within 3% of it.
       repair_design inserted 27 buffers in 25 nets (reporting "no
       estimated parasitics, using wire load models"), repair_timing
       resized one cell and inserted 3 hold buffers; legalization moved
       one cell 22.4 um. The route stopped once on
       ``u_tile_3/rsp_tag[1]`` (DRT-1231) and took up 344 nets near it.
       It went from 2,092 violations after the first iteration to 473,
       and then stood at 416 from the second iteration to the 64th, the
       later iterations taking no time. The first repair round took up
       the 186 nets of the report and rose to 2,758 after its first
       iteration; each of the three repair rounds ended at 416 again

The 416 violations are shorts (160 on M5, 77 on M3, 23 on M2, 16 on M7, 13
on M4), end-of-line keep-outs and spacings, all in the strip between x 136
and 157 um from y 55 to 435 um. Most name one of the new buffers' nets
(``net17615`` to ``net17639``) against an older net, in short pieces about 4
um apart along a long vertical M5 or M7 wire. About 4 um is seven of the
global router's 0.57 um gcells, the router's window, so each line of markers
is likely one overlap along a track reported window by window. The older
nets are long vertical nets of the strip: ``net9401``, which ``net17616``
meets at x 147.024 um from y 223 to 315 um, runs from the buffer
``place9401`` at y 324 um to loads at y 249 to 251 um at x 146.3 to 147.2
um. The run was left to its repair rounds, and the stage
ended "FLOW FAIL: 416 routing violations left after ECO round 1", writing
its database with the violations
(``build/lsu_top/5_3_top_eco_violations.odb``, kept in the build folder for
study). The run before, of a75db60, routed its first ECO round clean with
the same procedure.

Trace of run lsu_top_sample_reset_b's ECO stop
----------------------------------------------

Read on that build's databases on 27 December 2026, in OpenROAD sessions
outside the flow:

- The 13 pins over the limit are loads of long vertical nets of the strip,
  each driven by a placement buffer or a register: ``net9618`` (a BUFx3
  driving one buffer 138 um away, 137.5 um of it on M3), ``net9128`` (a
  BUFx3 driving four gates 161 um away, 156.2 um on M7), ``net9485``
  (BUFx2, 153 um, 152.6 um on M7), ``net9483`` and ``net8896`` (BUFx2,
  157 and 137 um), and three register outputs fanning out over 109 to 133
  um (half-perimeters of the pins).
- The detailed route followed the global route's guides layer for layer
  (``net9618``: 137.5 um of M3 against 138.5 um of guide).
- The global route's estimate had judged these pins far lower: 236.2 ps
  against 376.0 ps extracted for ``place9617/A`` (on ``net9618``), 157.3
  against 321.3 ps for ``_27331_/C1`` (on ``net9128``), 206.5 against
  351.6 ps for ``_20481_/A``. The global route stage found no pin over 288
  ps, the limit less its tenth. ``net9128``'s extracted capacitance is
  45.4 fF, 35.7 fF of it coupling to its neighbours on M7, where the
  estimate counts 0.147 fF per um (23 fF); its resistance, 2.59 kOhm, is
  close to the estimate's. Over the nets routed mostly on one layer and
  longer than 60 um, the extracted capacitance per um had a median of
  0.182 fF on M7 (133 nets) and 0.138 fF on M3 (294 nets), against the
  estimate's 0.147 and 0.154.
- Sizing the driver alone does not mend every such net: with the
  extracted wires, ``place9617/A`` came to 313.5 ps with a BUFx16f driving
  ``net9618``, and to 363.8 ps with the drivers of the near pins one
  threshold flavor faster.
- The ECO's repair_design, which keeps a tenth of the limit in hand, split
  25 nets with 27 buffers placed along their routes in the strip, up to
  100 um from their loads (``wire17616``, a BUFx4f at y = 318 um driving
  loads at y = 218 to 221 um). The route of their new nets, with the
  strip's other nets held, ended on the tracks of those nets.

So the cause lies before the ECO: nets of 106 to 161 um in the strip,
which the estimate passed and extraction did not. Commit 0d24b98 limits
the top's nets to 120 um at its placement, tree and global-route repairs,
and the routed ECO's repair_design keeps 3% of a limit in hand, the margin
at which the ECO starts a round, in place of a tenth.

Run lsu_top_sample_reset_c (commit 0d24b98)
-------------------------------------------

The same RTL, tile and abstract as run lsu_top_sample_reset_b; the layout
restarted from the placement stage, whose inputs changed with 0d24b98. The
layout stages ran at 12 threads.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement
     - 1 min
     - repair_design found 249 nets over 120 um and 15 slews over a
       limit, and inserted 274 buffers in 253 nets; 26,583 cells (tiles
       and taps aside), setup +85.1 ps on the placement estimate
   * - tree
     - 3 min
     - 24 nets over 120 um, 27 buffers; setup +15.3 ps, hold +11.9 ps
   * - global route
     - 4 min
     - no overflow after two extra iterations (513,623 um); setup -16.7
       ps and hold -1.7 ps before repair; repair_design found 106 nets
       over 120 um on the routes and 9 slews within a tenth of a limit
       (118 buffers in 113 nets), and hold repair inserted 390 buffers;
       +7.4 ps and +10.0 ps after the second round on the new routes
   * - detailed route
     - 58 min
     - 13,139, 1,792, 1,282, 38 and 0 violations in five iterations
       (451,865 um)
   * - clock stage
     - 35 min
     - tile 0 -12.8 ps from the top registers' mean at SS, so a buffer at
       its pin (+19.1 ps after), the others -8.1 to +20.7 ps; the route of
       the two changed nets went from 11 violations to 0 in two
       iterations; setup -2.3 ps, hold +4.5 ps
   * - routed ECO
     - 42 min
     - round 0: 5 pins over the 320 ps slew limit, the worst 339.9 ps
       (``_18635_/A``), none more than 20 ps over. repair_design inserted
       2 buffers in 2 nets, repair_timing swapped one cell's flavor and
       inserted one hold buffer, the tile pins' drivers took new sizes
       (tile 0's pin +19.1 to -2.0 ps at SS on those wires); legalization
       moved a cell 0.8 um at most. The route of the 24 changed nets went
       from 157 violations after its first iteration (18 min) to 0 after
       its second (18 min). Round 1: setup +8.3 ps, hold +8.9 ps, no pin
       within 3% of a limit; margins met
   * - threshold-flavor ECO
     - 1 min
     - no swap (setup +8.3 ps, hold +9.0 ps)
   * - final
     - 2 min
     - 34,290 cells (tiles, taps and fill aside), 20 of them SLVT; setup
       +8.3 ps, hold +9.0 ps; 2,880 pin shapes drawn in the GDS

The build left a file named by the single byte 0x04 in the working
folder, written during the ECO: the congestion report of the global-route
stage's first route (1,174 bytes, equal to ``5_1_top_congestion.rpt``). In
a probe on this build's global-route database, ``global_route
-start_incremental`` wrote that report to the file given to it, and
``global_route -end_incremental`` wrote nothing to the file given to it;
the flow gives a file only to the latter. The stray file was deleted from
the checkout.

Sign-off of run lsu_top_sample_reset_c
--------------------------------------

``signoff run signoff/lsu_top.toml --record`` at 10 jobs on this build, at
commit 0d24b98 with the documents of this run uncommitted, ended "SIGNOFF
PASS lsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record" in 31 minutes, and wrote the top's rows of ``runs/signoff.csv``.
From its report:

- setup +8.1 ps at SS (``core_rst_n`` to a bank arbiter's
  ``port_addr[310]``), hold +8.9 ps at FF (``ring_in[2]`` to station 0's
  ``flit_in[2]``), in every mode, the tiles timed by their Liberty views;
- clock port skew 20.0 ps at SS on ``core_clk`` (limit 62.5), clock slew
  27.1 ps at TT (limit 60);
- static IR drop 1.46% on VSS, 1.35% on VDD_TILE, 0.73% on VDD (limit
  1.8%);
- drc passed on the 191 of the die's 952 windows that the deck ran;
- 21,085 cells synthesized, cell area 4,359.1 um2 (tiles aside), 451,855
  um of wire, 79.1 mW.

``make signoff`` on run lsu_top_sample_reset_c
----------------------------------------------

Started at 07dddf0 with the layout up to date, beside ``make ci`` in a
fresh clone, it ended "signoff: 18 passed, 0 failed" in 59 minutes::

    PASS  tile-final            0 min
    PASS  tile-abstract         3 min
    PASS  top-final             0 min
    PASS  top-bumps             0 min
    PASS  handoff-tile          0 min
    PASS  handoff-top           8 min
    PASS  signoff-lsu_tile      6 min
    PASS  signoff-lsu_top      40 min
    PASS  scan-shift-sim        1 min
    PASS  scan-shift-sim-top   17 min
    PASS  reset-x-sim           3 min
    PASS  powerdown-sim         7 min
    PASS  upf-check             0 min
    PASS  handoff-extras        0 min
    PASS  flat-timing           8 min
    PASS  clock-report          2 min
    PASS  scan-enable-timing    3 min
    PASS  check-targets         0 min

The top's sign-off ended "SIGNOFF PASS lsu_top: 30 passed", its record
check passing against the figures of the recording run, and the tile's
"SIGNOFF PASS lsu_tile: 28 passed". Flat timing put setup at SS at +22.9
ps inside a tile, +8.1 ps inside the top and +59.6 ps between the levels,
and hold at FF at +13.3, +8.9 and +22.4 ps. ``make clock-report`` put the
tiles at -8.4 (tile 7) to +3.8 ps (tile 4) from the top registers' mean at
SS, and +16.0 to +27.7 ps at FF. The four-state reset and power-down
simulations, which had failed on the stations' unreset samples in the
build of a75db60, passed (1,047 tokens accepted after the rail returned).
``make check-targets``: 0 failed, 244,778 cells in the array (+9.3%
against the estimate).

``make ci`` in a fresh clone at 07dddf0, under ``env -i`` with only HOME
(empty) and PATH set: "ci: 9 passed, 0 failed" in 21 minutes.

Not run: a release run (``make signoff`` from an empty folder) of this
design, and a second top build at 12 threads to compare with this one.
