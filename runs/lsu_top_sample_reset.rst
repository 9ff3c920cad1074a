Top with the stations' sample reset
===================================

Runs lsu_top_sample_reset_a and lsu_top_sample_reset_b, on this machine (15
cores) on 26 December 2026, on the tile of ``runs/lsu_top_fetch_sample.rst``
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
     - 13 pins over a slew limit by 0.8 to 1.2 ps and 16 near one.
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
um. The cause was not traced in this session. One reading, not checked: the
cells moved out of the channels' east ends now sit in the strip's west part,
whose vertical tracks the strip's buses already fill, and a route of only
the changed nets, with the others held, finds no free track there for the
new buffers' nets. The run was left to its repair rounds, and the stage
ended "FLOW FAIL: 416 routing violations left after ECO round 1", writing
its database with the violations
(``build/lsu_top/5_3_top_eco_violations.odb``, kept in the build folder for
study). The run before, of a75db60, routed its first ECO round clean with
the same procedure.

Not done: the top's GDS, its sign-off, ``make signoff``.
