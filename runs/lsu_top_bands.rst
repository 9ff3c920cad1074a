Top on the banded tile
======================

Two runs of ``make top-top_final TOP_BUILD=build/lsu_top THREADS=10`` on the
views of the tile rebuilt with pin bands (run lsu_tile_bands_c,
runs/lsu_tile_pin_bands.rst). The floorplan is that of
runs/lsu_top_routing.rst (die 164.392 x 564.492 um, strip 34 um).

Run lsu_top_bands_a (tile views of commit a6f8af3)
--------------------------------------------------

Global route had no overflow; setup +21.6 ps and hold +3.4 ps before repair,
+9.8 ps and -8.3 ps after it. The hold misses are the top's west input ports
into tile 7 at FF (``in_data[981]`` into ``u_tile_7/in_data[85]``: the
tile's library hold time 95.2 ps against its clock pin at 281.0 ps, data at
375.9 ps).

Detailed route fell from 9,483 violations after the first iteration to 1,462,
and then to five, which stayed from the 19th iteration to the 64th::

    violation type: Lef58EolKeepOut
        srcs: net:u_isolation_0.tile_out_data\[120\] net:u_isolation_0.tile_out_data\[125\]
        bbox = (129.8520, 69.6720) - (129.8520, 69.6960) on Layer M4

The same marker stood at tiles 0, 4, 5, 6 and 7, on the inner edge of the
east band (0.54 um into the tile), where the abstract had cut the tile's
wires of two pin nets and so showed line ends that the tile does not have.
The abstract now takes the block's shapes from the band grown 0.2 um inwards,
under the obstruction (commit 44a0915). The route repair rounds had not run
in this run: they looked the report's escaped net names up without their
backslashes and found none; that is fixed in the same commit.

Run lsu_top_bands_b (tile views of commit 44a0915)
--------------------------------------------------

The tile's views were written by the abstract step's own command, one
session a corner, on the routed tile of run lsu_tile_bands_c, rather than by
``make tile-abstract``: the route repair script is an input of the tile's
detailed-route stage, so make would have routed the tile again first. That
tile routed with no violation, so the repair rounds never ran on it.

The clock tree stage put the tiles' registers +0.3 to +23.6 ps after the
top's mean arrival at SS (661.5 ps) and +23.7 to +41.6 ps after it at FF,
within the specification's 30 ps at SS by the flow's own estimate; the
clock report on extracted parasitics has not run. Stage figures::

    4_top_cts              wns +14.5   tns 0.0     hold +9.0
    5_1_top_global_route   before repair: wns -5.2  tns -61.5  hold -11.2
                           after repair:  wns +15.9  tns 0.0   hold +0.6   overflow 0

Detailed route converged::

    iteration      0       1       2     3    4
    violations   9,717   1,691   1,253   29    0

in 18.5 minutes on 10 threads (peak memory 17.9 GB). This is the first time
the top has routed clean.

The new timing ECO stage (``5_3_top_eco``) then extracted the routed top.
Its repair inserted 18 buffers in 14 nets and 14 hold buffers; its routing of
the touched nets reported "checkConnectivity break" on nets such as
``_00003_`` and ``bank_req_ready[1]``, and OpenROAD then ended with a
segmentation fault. The stage wrote no database and its report was not
closed, so the slack before the ECO was not kept. The make chain of the top
stops there: no fill, GDS or extracted final figures came from make.

The top's final stage was first run by its own command on the detailed
route's database, outside make, to read its extracted timing. It stopped at
once on ``[ERROR DPL-0050] No fillers found for LVTN``: the top's filler list
held RVT fillers only. It now lists every Vt, as the tile's final stage
does. Run again the same way (outside make, into a scratch folder, on the
detailed route without the ECO), it filled the rows and read, on extracted
parasitics with both corners loaded and scan_en free::

    wns_ps          8.5
    tns_ps          0.0
    hold_ps         -0.6
    cells           29057 (tiles, taps and fill aside)
    slvt            17 (0.1% of cells)
    cell_area_um2   3916 (cells and taps)

The worst hold path in its report (functional paths) has +3.9 ps, between two
registers of bank 1's response skid. These are the flow's own figures, not a
sign-off result, and that database was not streamed to GDS.

Run lsu_top_eco_a (commit bf33e96, on the detailed route of lsu_top_bands_b)
----------------------------------------------------------------------------

The ECO stage now takes up every signal wire after its repair and routes the
whole top again on the kept guides (only the changed nets get new guides).
With ``make top-top_final THREADS=6``::

    before        wns +8.5   hold -0.6
    repair        16 slew violations: 18 buffers in 14 nets, 2 resized;
                  14 endpoints: 14 hold buffers; 29,055 cells held in place
    route         32,321 nets taken up; violations 9,852, 1,523, ... 2, 0
    after         wns +3.6   hold +5.1
    final         29,089 cells, 17 SLVT (0.1%), GDS written

``signoff run signoff/lsu_top.toml -j 6`` (the top's first whole run; 39
minutes, most of it the deck) ended SIGNOFF FAIL with 23 checks passed:
slack in every mode and corner (setup +3.6 ps at SS, hold +4.5 ps at FF),
IR (VDD_TILE 1.39%, VSS 1.27%, VDD 0.68% against 1.8%), power (79.3 mW),
lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure,
placement, macros, grid, parasitics, corners, sdc, constrained, exceptions,
levels and goals. It failed:

- crossings: 1,376 crossings between ``ring_clk`` and ``core_clk`` had no
  entry (the ring stations' handshakes with the tiles, seen through the
  tile's Liberty). Entries now stand in ``signoff/lsu_top.toml``; with them
  ``--only crossings`` passed on this database (10 of 10).
- routing and drc: 12,262 M2 minimum-area markers, 1,836 M3 corner spacings,
  18,812 V1 enclosures at the deck and more. The ECO wrote its database
  after its last extraction, which drops the router's patches; it now writes
  it before.
- lvs: five M2 shapes of the database missing from the GDS (same cause
  expected; not yet seen on a database with patches).
- electrical: 39 pins over the 320 ps slew limit at SS, worst 360.5 ps at
  ``place8796/Y``, after the ECO's reroute. Repair now keeps a tenth of the
  limit in hand at global route and in the ECO.
- clocks: 16 of 3,713 register clock pins over 60 ps at TT, worst 143.5 ps;
  one ``ring_clk`` leaf reached from y = 416 to 562 um of the strip. Sinks
  over 25 um from their leaf buffer now get a buffer of their own after the
  tree (``flow/scripts/clock_far_sinks.tcl``).
- record: no row for the top yet.

This run rests on the tile of run lsu_tile_bands_c, which the restitched
tile has replaced, so its database is not the top's result; its findings
went into the flow (``runs/lsu_top_restitch.rst``).
