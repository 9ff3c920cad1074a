Top on the routed tile (run lsu_top_final)
==========================================

This run took ``lsu_top`` from synthesis through detailed routing on the views
of the routed tile at 126.36 x 63.18 um (commit 1c471de), with the floorplan of
runs/lsu_top_routing.rst. It stopped in detailed routing, which did not
converge, so the top has no fill, GDS or sign-off run yet.

Command::

    make top-top_final TOP_BUILD=build/lsu_top THREADS=10

Tile views
----------

Flat timing of the earlier top (scripts/flat, on the first routed tile and the
top's clock-tree database) had put the tiles' registers 104 to 126 ps after
the top's at SS, and hold at the crossings at -31.9 ps at FF. The cause was in
the tile's views. The abstract step timed the tile straight from
extract_parasitics, which left the clock port's net without parasitics, and
the views then gave a registers' mean of 194 ps at SS against 269 ps with the
written SPEF. The step now writes and reads back the SPEF, as the final stage
does. The new views give the clock pin 12.98 fF (2.24 fF before) and clock
tree paths of 245.7 and 302.1 ps at SS, and the top balances each tile on the
middle of the two.

Results
-------

==========================  ==========  ==========  =======  ==========
Stage                       WNS (ps)    TNS (ps)    Hold     Overflow
==========================  ==========  ==========  =======  ==========
3_top_place                 +96.4       0.0
4_top_cts                   +13.2       0.0         +10.3
5_1_top_global_route        +2.7        0.0         +3.4     0
==========================  ==========  ==========  =======  ==========

Before repair on the global route the top read -16.2 ps and hold -24.6 ps.
The clock tree stage's balance, from the top's own report::

    ss  top registers' mean arrival 663.2 ps, tile insertion 273.9 ps
      u_tile_0/core_clk  pin   380.2 ps  registers   654.1 ps  off the mean   -9.0 ps
      u_tile_7/core_clk  pin   413.0 ps  registers   686.9 ps  off the mean  +23.8 ps

A development run of the flat scripts on the global-route database (the
top's parasitics estimated from placement, the tile's from its SPEF, so not a
sign-off figure) agrees with it to about 6 ps::

    core_clk   registers      count      min      max     mean   spread   to top
               top             2526    655.4    709.8    667.1     54.5
               u_tile_0        5748    648.6    688.0    664.7     39.4     -2.4
               u_tile_7        5748    680.7    720.1    696.9     39.4    +29.8

and every mode passes flat at SS and FF in that run (func at SS: setup
+5.1 ps, from ``core_rst_n`` into a bank arbiter; func at FF: hold +9.3 ps,
inside tile 0). The crossings between the levels now have +20.0 ps of hold at
FF. The summary's "top alone" column shows the global-route stage's figures
before repair (-16.2 and -24.6 ps), not after it.

Detailed route
--------------

Every tile pin now has an access point (runs/lsu_top_routing.rst), and the
router ran. Its violations fell from 18,499 after the first iteration to
about 4,100 by the tenth and then stayed between 4,092 and 4,784 up to the
twentieth, where the run was stopped, about 50 minutes in. No DRC report is
written before the last iteration, so the kind of the violations comes from a
separate run of the same database stopped after two iterations (3 threads,
52 minutes), which left 6,383::

    Metal Spacing            4,747   (M4 3,267, M5 1,226, M3 213)
    Lef58EolKeepOut            714   (M2 606)
    Lef58CutSpacingTable       464   (V4 419)
    Short                      189
    Lef58SpacingEndOfLine      166

4,926 of them lie at the tiles' east and west edges, and most name the tile
instance itself, for example::

    Metal Spacing
        srcs: inst:u_tile_0 net:u_isolation_0.tile_out_valid\[0\]
        bbox = (130.2130, 8.9720) - (130.3920, 9.0240) on Layer M4

So the remaining violations are between the top's wires and the tile's edge
pins and the slivers of obstruction left between the pin windows. On the east
edge an M4 pin comes every 0.458 um, with an M6 pin between, and a window of
two M4 pitches and three M5 pitches around each pin leaves strips of
obstruction narrower than a wire between neighbours. The next attempt is to
open one band along each pin edge on the pin layers and the layer above,
keeping the tile's own wires out of that band by a routing blockage in the
tile, so that the top sees no slivers; that needs a tile rebuild.

Not run or not checked
----------------------

Fill, GDS, the top's final stage and extraction, its hand-off views, its
signoff run in every mode, IR drop of either rail at the top, and flat timing
and the clock report on extracted parasitics. The power-down, four-state
reset and scan-shift simulations (every chain of both levels at once, 883 s)
ran on the routed tile's netlist with the top's netlist after global routing
and passed.
