Top routing
===========

The first pass of the top stopped in global routing (run lsu_top_real_views,
49,448 overflows after five congestion iterations). This record covers the
runs that found the cause and the floorplan that routes. They were made on
the first routed tile's views (122.04 x 61.02 um) in scratch build folders,
while the tile was rebuilt for its utilization target, so the top's final run
repeats them on the new tile.

Cause
-----

A probe of three congestion iterations on the clock-tree database wrote the
congestion markers and the route guides. Binned by 10 um in x and 40 um in y,
the vertical overflow lay over the whole tile column, from the south end to
the north end, and not only at the middle::

    y\x      40     50     60     70     80     90    100    110    120    130    140
    200       0    129    241     75    131    439    475    488    196    268    130
      0      27     37    102    125     42    188     36     27      0      0      0

Every marker over the tiles had a capacity of 0, and the nets in them ran
between cells in the end margins and channels, some 50 to 80 um west of the
strip. For example, a repair buffer net ran on M3 from the south margin at
x = 77.5 um over tile 0 to the channel above it. The placer had used the
channels' rows as free space for the strip's logic (the density target of 0.6
spread it there), and those cells then had their nets cross the tiles, where
M1 to M6 are blocked.

Fixes
-----

* Rows in the channels and end margins now start 2 um west of the tiles'
  north pins (x = 100.96 um on these views), and the ring, reset and scan pins
  lie over the strip. The west margin keeps its rows.
* A probe on that floorplan (run lsu_top_channel_rows) left 517 overflows, all
  in the strip's middle between y = 200 and 280 um. The route guides there
  counted 1,090 crossings of the middle cut on M3, M5 and M7, twice the
  estimate from the buses alone. After the adjustments and the straps those
  layers give about 46 tracks per um, so the strip went from 26 to 34 um,
  which keeps the middle at 70% of its tracks. M7, which has no pins, is
  adjusted by 0.1 instead of 0.3.

With both (run lsu_top_strip_34), global routing finished in a minute with no
overflow::

    M3              880961        269117           30.55%             0 /  0 /  0
    M5              630631        158418           25.12%             0 /  0 /  0
    M7              572677         63790           11.14%             0 /  0 /  0
    Total          3843362        726519           18.90%             0 /  0 /  0

Setup after repair on the global route was +25.2 ps at SS (-17.4 ps before
repair), and hold +1.6 ps in the flow's estimate.

Detailed routing then stopped at once::

    [ERROR DRT-0073] No access point for u_tile_0/cfg_load (lsu_tile).

The core grid's M5 straps ran up to the tile's north edge, beside its M5 pins
(a VDD strap ended 4 nm from ``cfg_load``), and its M6 straps reached the M6
pins on the east and west edges the same way. 125 supply shapes on M4 to M6
lay within 0.9 um of a tile. The tiles' macro grid now has a halo of 1 um, so
the core grid stops 1 um short of every tile, and the rows stop there too.
After that, no supply shape on M4 to M6 lies within 0.9 um of a tile.

The next global route left two overflows, on M2 and M4 at x = 125 um in the
north margin, where tile 7's north pins turn east to the strip beside the
top's ring and scan pins. The end margins went from 6 to 8 um.
