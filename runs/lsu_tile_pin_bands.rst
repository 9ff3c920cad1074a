Pin bands of the tile and the top's detailed route
=================================================

The top's detailed route on the routed tile's views did not converge (run
lsu_top_final, about 4,100 violations from the tenth to the twentieth
iteration, most of them M4 and M5 spacing at the tiles' east and west pins;
runs/lsu_top_final_pass.rst). This record covers the change of the tile's
abstract and floorplan that followed, a trial of the top's detailed route on
it, and the tile runs that it took.

Exact shapes along the pinned edges
-----------------------------------

The pin windows of the old views were cut into one obstruction rectangle per
layer, and left strips of obstruction between neighbouring pins that the
top's router reads as wide metal. The abstract step
(``flow/scripts/pin_windows.tcl``, ``open_pin_bands``) now removes the
obstruction from one band per pinned edge, as deep as the margin between die
and core (0.54 um), on each pin layer and the layer above, and writes the
tile's own wires and vias there: those of a pin's net into that pin's port,
the others as obstructions.

Written from the routed tile of commit f47a4b6 (126.36 x 63.18 um), the band
abstract gave 3,037 shapes in the bands and 511 pins with wires of their own.
It also showed what the windows had hidden: the tile had routed its own M6
wires across the north band, over its M5 pins. Over ``cfg_load``, for
example, the wires of ``cfg_region[0]`` to ``cfg_region[3]`` ran on M6 at
y = 62.91 to 63.14 um. The windows had opened M6 there, so a top via onto
that pin would have shorted to the tile in the merged GDS. With the exact
band, pin access at the top stopped at once::

    [ERROR DRT-0073] No access point for u_tile_0/cfg_load (lsu_tile_band).

The tile's floorplan therefore keeps the layer above the pins free in each
band by a routing obstruction: M6 over the north band, M5 over the east and
west bands (``flow/scripts/lsu_tile_floorplan.tcl``). The floorplan check
holds the tile to exactly those three obstructions.

Trial of the top's detailed route
---------------------------------

Before the tile was rebuilt, the band abstract was edited to stand for it:
every shape on the blocked layers (and V4 and V5) inside the bands was
removed, 1,546 rectangles. The top's global-route database of run
lsu_top_final (commit 1c471de) was read with that LEF in place of the tile's,
and routed by the stage's own ``detailed_route`` command at 6 threads. Pin
access completed, and the violations fell as follows::

    iteration      0       1       2     3    4    5    6    7
    violations  12,556   1,443   1,189   26    5    3    3    0

It ended clean after 36 minutes (peak memory 15.4 GB). The trial's database
was not kept: it rests on a LEF edited by hand, and stands only for the
direction taken.

Tile rebuild with the bands
---------------------------

The first rebuild with the obstructions (commit a1b5e7a, THREADS=8) placed
and routed globally with no overflow, +5.5 ps of setup and +11.6 ps of hold
after repair. Its detailed route fell to 33 violations by the fifth
iteration and stayed there up to the sixteenth, where it was stopped (about
an hour in). The router writes no report before its last iteration, so the
kind was not seen; the cause taken is the pins' width. Every pin was 0.032 um
wide, which is M6's wire width but not M4's or M5's (0.024 um, and 0.032 um
is not in their width tables). On those RECTONLY layers a wire that runs into
such a pin end on makes a step, which is a "Rect Only" marker. The earlier
outline of 23% had left exactly such markers at its north pins, and with M6
now closed over the north band more of those pins are reached along M5 or
from below.

Each pin is now as wide as its layer's wire (0.024 um on M4 and M5, 0.032 um
on M6), on a track, so that a wire along the track and the pin make one
rectangle. The second rebuild (commit d4458fa) came to the same point: the
same global route, then 9,236, 1,287, 968, 63, 35 and 35 violations in its
first six iterations, and it was stopped too. The pin widths were therefore
not the cause, or not the whole of it.

The cause found next lies in the tile's grid. Its M6 straps run across the
core from edge to edge, and 46 of the M6 pins on the east and west edges lie
on the rows of a strap (counted on the grid stage's database). Such a pin
ends 0.3 um into the die, the strap starts at the core's edge 0.54 um in, and
the only way past the strap is a via down to M5 in the 0.24 um between them,
which the M5 obstruction over the whole margin had closed. In the routed tile
of commit f47a4b6 these pins dropped to M5 right there.

The M5 obstruction on the east and west edges now reaches only one M5 pitch
past the pins' inner ends (0.348 um from the die's edge). The top still finds
M5 free over every east and west pin, and the tile keeps three M5 tracks in
the margin for the pins that face a strap. The M6 obstruction over the north
band stays whole: the north pins are on M5, and those that face an M5 strap
can still drop to M4. The tile was rebuilt from the floorplan a third time.

The third rebuild (run lsu_tile_bands_c, commit ac0e201, THREADS=8) routed
clean::

    iteration      0       1       2     3    4    5    6
    violations   9,452   1,253   1,049   21    2    2    0

in 44 minutes, and its final stage reads::

    wns_ps          12.5
    tns_ps          0.0
    hold_ps         9.3
    cells           31155 (taps and fill aside)
    utilization     59.9% (4661 um2 of cells and taps in 7780 um2 of core)

Its abstract gave 1,588 shapes in the bands and 511 pins with wires of their
own. The outline, the cells and the utilization are those of the tile before
the bands (59.9% against 58%, still a miss); setup at the final stage is
3.2 ps lower (12.5 against 15.7 ps), and hold is the same.

Sign-off of the banded tile
---------------------------

``signoff run signoff/lsu_tile.toml --out build/signoff/lsu_tile -j 4
--record`` on that database (about ten minutes) ended::

    PASS  slack        30 of 30 items passed, 146 s
    PASS  clocks       10 of 10 items passed, 287 s
    PASS  routing      6 of 6 items passed, 353 s
    PASS  ir           2 of 2 items passed, 401 s
    PASS  gatesim      24 of 24 items passed, 513 s
    PASS  mutants      2 of 2 items passed, 595 s
    PASS  drc          3 of 3 items passed, 596 s
            note: the deck ran on 36 of the die's 91 windows; --seed draws others
    figures: ... cell_area_um2=4630.5 ... setup_slack_ns=0.012487 hold_slack_ns=0.009297 ...
    SIGNOFF PASS lsu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures replace the earlier ones in runs/signoff.csv.
