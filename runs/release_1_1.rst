Release 1.1 runs
================

Each release run is ``make signoff`` with no arguments in a fresh clone with
an empty ``build/``, on this machine (15 cores), at the Makefile's 8 layout
threads and 8 sign-off threads.

First release run at commit 3be9028
-----------------------------------

The run went from 20:38 to 21:45 UTC on 25 December 2026 and ended
"signoff: 6 passed, 12 failed"::

    PASS  tile-final           48 min
    PASS  tile-abstract         2 min
    FAIL  top-final            15 min
    PASS  top-bumps             0 min
    PASS  handoff-tile          0 min
    FAIL  handoff-top           0 min
    PASS  signoff-lsu_tile      5 min
    FAIL  signoff-lsu_top       0 min
    PASS  scan-shift-sim        0 min
    (the ten later steps not run, because top-final failed)

The tile
~~~~~~~~

The tile is the first built by a release run with its stages reading the
constraints after the parasitics and with the clock rule on its 251 trunk
nets. It came out equal, stage by stage and in the DEF written from each
database, to run lsu_tile_rule_trunks of commit ad2d14b, built in another
folder beside other runs: between the two commits no input of the tile
changed (``runs/lsu_tile_repeat_compare.txt``, ``make repeat-compare``).
Its figures against Release 1.0's tile (run lsu_tile_restitch_b)::

                          Release 1.0       3be9028
    cells, placed         26,402            26,311
    setup at SS           +20.7 ps          +22.9 ps
    hold, worst           +13.8 ps (FF)     +2.2 ps (SS, scan_in[2])
    hold at FF            +13.8 ps          +9.4 ps
    port skew at SS       16.5 ps           14.0 ps
    drop, VSS and VDD     0.39%, 0.37%      0.37%, 0.37%
    workload power (TT)   8.58 mW           8.56 mW
    insertion at SS       289.0 ps          266.9 to 287.0 ps over 20.9 to
                          (one figure)      98.1 ps of pin slew (the table)

Its whole sign-off ended SIGNOFF PASS (27 passed; the lock check has
nothing to compare in a clone outside the project's workspace), and
``signoff run signoff/lsu_tile.toml --release`` on the same tile ended
SIGNOFF PASS in 20 minutes at two threads. The hold figure at SS is a scan
input into a flop that the tile's tree clocks 53 ps after its mean, against
the port budget; the tile has no timing repair after its route.

The top's global route
~~~~~~~~~~~~~~~~~~~~~~

The top's placement and tree on the new tile went as in the development
builds: at the tree stage the tiles lay -7.7 to +20.4 ps from the top's mean
at SS on placement's estimate, and setup and hold were +23.0 / +12.0 ps. The
global route then stopped the flow with GRT-0116 after all 50 extra
iterations: 16 gcells were over by one track, all at the east end of the
channel between tiles 1 and 2, where it opens into the strip (x = 125.4 to
127.1 um, y = 135.7 to 145.4 um). Ten of them lie inside the tiles' edges,
where no track is free, and are the router's detours around the other six,
in the channel's last gcell column west of the strip, which offered 19 to
23 horizontal tracks to 20 to 24 nets (and 5 to 6 in one). They are the status nets
between tile 1's clamps and its ring station, the select nets of the
station's status multiplexers, whose 19 to 47 loads lie on both sides, and
the cells that placement had spread into the channel's end. The whole die
used 18.7% of its tracks. The development builds on the Release 1.0 tile
routed with no overflow after two extra iterations, and this channel then
held more cells at its east end (110 in its last 12.7 um, against 84 here),
so the overflow is a matter of which nets take the mouth, not of density.

The second top build of this commit, started beside the release run from a
copy of its tile's views, stopped at the same step with the same report:
the two builds agreed through the tree stage.

The top's global route, its post-route clock stage and its routed ECO now
keep a quarter of the tracks of M2 to M6 for the detailed router, in place
of 0.3 (commits 24e70cc and 2b356bf). On the same tree database the global
route then ended with no overflow after two extra iterations, with setup
+17.2 ps and hold +6.9 ps after its repair.
