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

Second release run, begun at commit 2b356bf
-------------------------------------------

``make signoff`` started at 22:01 UTC in a fresh clone at 2b356bf with an
empty ``build/``. Beside it, a second top build ran in another clone
(``make top-top_final``) from a copy of the first run's tile views, which
equal this run's: it is the second build of part 1 of the release, and it
ran about an hour ahead of the release run's top.

The tile rebuilt to the same figures as in the first run (tile-final 49
minutes, its sign-off SIGNOFF PASS, +22.9 / +2.2 ps). The top's global route
on the new adjustment ended with no overflow, and the detailed route took 65
minutes to no violation, in 29 iterations, 21 of them on the last one or two
violations (426,217.8 um of wire).

Both top builds agreed at every stage through the detailed route, in cell
and net counts, wire length, the stages' setup and hold and the DEF written
from each database (``runs/lsu_top_repeat_compare_1_1.txt``, ``make
repeat-compare``)::

    3_top_place            33,024 instances    setup +61.7 ps
    4_top_cts              38,952              +23.0 / +12.0 ps
    5_1_top_global_route   39,179              +17.2 / +6.9 ps
    5_2_top_detailed_route 39,179              426,217.8 um, 0 violations

The clock stage
~~~~~~~~~~~~~~~

The second build reached the post-route clock stage first. On the extracted
route the tiles lay -22.1 to +6.6 ps from the top's mean at SS. The first
step put a BUFx4 at the pins of tiles 0, 1, 2, 3, 5 and 6, and its
incremental route then stopped on ``u_tile_0/rsp_data[10]`` (DRT-1231, a pin
without an access point) on a net that the stage had not changed. The
flow's answer, taking up that one net and starting the router again, met
four more such pins on tile 0's east edge (rsp_data[12], out_data[61],
rsp_data[9] and [11]), five minutes a start, and the stage was stopped
after 28 minutes. The route now takes up the nets of every pin within 5 um
of a stopping pin on all eight tiles together (commit bf4fcc0). On the same
database it stopped once, routed 344 nets again with the step's 12, and
ended with no violation in 45 minutes. After the first step the tiles lay
-8.9 to +23.1 ps at SS. The second step sized each pin's driver on those
wires (BUFx8 for tiles 0 and 3, BUFx5 for 1 and 5, BUFx6f for 2, BUFx4f for
4 and 6; tile 7 kept the tree's balance buffer, no size coming nearer) and
routed the 14 nets again in 50 minutes, with no stop and no violation left.
In the top's count on the new extracted wires, from the top's mean::

    tile          0      1      2      3      4      5      6      7
    step 0     -10.1  -19.1  -10.5  -10.8   +6.6  -16.5  -22.1   -9.0 ps (SS)
    step 1     +21.3  +12.7  +23.1  +21.8   +6.6  +15.8  +10.2   -8.9 ps (SS)
    step 2      +1.3   +0.7   -1.4   +2.0   -5.3   +3.2   -1.5   -9.5 ps (SS)
                +28.1  +22.9  +15.0  +17.4   +6.4  +15.6  +20.1  +19.4 ps (FF)

Every tile is inside the 15 ps design target at SS in the top's count.
``make clock-report`` on the stage's database (its netlist written by the
hand-off's script, with its last extraction and the release run's tile
netlist and SPEF) read the same within 0.9 ps, from the top's mean of 675.2
ps at SS and 359.5 ps at FF::

    tile          0      1      2      3      4      5      6      7
    flat, SS    +2.2   +0.6   -1.1   +2.9   -6.2   +3.1   -2.4   -9.7 ps
    flat, FF   +29.1  +23.3  +16.3  +18.4   +6.9  +16.1  +20.6  +19.9 ps

The tiles' registers sit 265.7 to 272.6 ps after their pins at SS, the
table's spread over the pins' slews of 35.8 to 59.5 ps. The clock report on
the final netlists is the measure that counts, and it had not run when
this was written. The stage left setup at +11.1 ps and
hold at +0.4 ps for the routed ECO. The release run's clock stage followed
the second build's about 50 minutes behind and came out the same: the two
builds agree through the clock stage in every figure that ``make
repeat-compare`` takes and in the DEF written from each database
(``runs/lsu_top_repeat_compare_1_1.txt``)::

    5_3_top_clock          39,185 instances    +11.1 / +0.4 ps, 426,234.9 um

The two database files themselves differ in their bytes, as the earlier
stages' files do not; what differs was not traced, and lies outside what
the DEF holds.

State when this was written (02:15 UTC): the second build's routed ECO
had repaired 37 nets for slew and added 102 hold buffers in its first
round, and its route, which again stopped once on
``u_tile_0/rsp_data[10]`` and took up 344 nets, was in its repair rounds.
The release run was in its routed ECO. Neither had reached a final top, so
the run has no summary line yet, and the flat timing, the clock report on
final netlists, both levels' ``--release`` runs and the comparison past the
clock stage are still to come.

The release run's clone was moved from 2b356bf to bf4fcc0 at 23:54, while
its top was in the detailed route. The commits between them change only
the clock stage, the routed ECO and the Makefile's list of their inputs; the
stages before them kept their stamps, which hash the content of every input,
and the clock stage ran on bf4fcc0's scripts. The release run therefore is
not a run of one commit from an empty folder: its tile, placement, tree and
routes are 2b356bf's, which bf4fcc0 builds alike, and its clock stage and
later steps are bf4fcc0's.

Third release run, at commit be3ebf3
------------------------------------

The machine was replaced between sessions (its cache folder, which held the
earlier builds, was empty). ``make signoff`` started at 02:37 UTC on 26
December 2026 in a fresh clone at be3ebf3 with an empty ``build/``, at the
Makefile's 8 layout and 8 sign-off threads. At 03:37, when the run's tile
views had passed, a second clone of the same commit began the top's second
build (``make top-top_final TOP_BUILD=build/lsu_top``) from a copy of those
views, at a lower scheduling priority so that the release run kept its
cores; the thread counts of both builds are the Makefile's.

``make ci`` ran in a third fresh clone of be3ebf3 beside the tile's flow,
with an empty HOME and no other environment (``env -i``, ``.ci/run``):
"ci: 7 passed, 0 failed" in 15 minutes.

The tile
~~~~~~~~

``tile-final`` passed in 55 minutes (beside ``make ci``) and the tile's
sign-off run of ``make signoff`` ended SIGNOFF PASS in 7 minutes. Every
stage of the tile, in the figures and the DEF checksum that ``make
repeat-compare`` takes, equals those of the two tile builds made before the
machine was replaced, run lsu_tile_rule_trunks (ad2d14b) and the tile of the
first release run (3be9028): ``runs/lsu_tile_repeat_compare_be3ebf3.txt``.
The tile so rebuilds to one layout on two machines, at +22.9 ps setup and
+2.3 ps hold in its final stage's timing.

``signoff run signoff/lsu_tile.toml --release`` on this tile ended
"SIGNOFF PASS lsu_tile: 27 passed; not applicable: lock, frozen, macros,
antenna, rebuilt, levels, faults" in 26 minutes at two threads, beside the
two top builds. Its figures: setup +22.9 ps, hold +2.2 ps, 4,275.7 um2 of
cells, 164,740 um of wire, 8.56 mW. The lock check has nothing to compare
in a clone outside the project's workspace.

The top
~~~~~~~

The top's placement, tree and global route gave the figures of the second
run: setup +61.7 ps after placement, +23.0 / +12.0 ps after the tree,
+17.2 / +6.9 ps after the global route's repair. The detailed route ended
with no violation at 426,217 um of wire, as in the second run, but took
1 h 39 min in place of 65 minutes: its first four iterations took 22, 35,
20 and 12 minutes, the first two beside the second top build, the other 25
iterations 7 minutes together. The clock stage's extraction put the tiles
where the second run's did, -10.1 to +6.6 ps at SS (tiles 0 to 7: -10.1,
-19.1, -10.5, -10.8, +6.6, -16.5, -22.1, -9.0 ps from the top's mean), and
its first step put a buffer at tiles 0, 1, 2, 3, 5 and 6 again, and its
second sized the same drivers to the same cells. The stage ended at
+11.1 / +0.4 ps with 39,185 instances and 426,234.9 um of wire after 1 h
48 min, as in the second run.

Every stage of this top through the clock stage equals, in the figures and
the DEF checksum that ``make repeat-compare`` takes, the two top builds of
the second run, made on the machine before its replacement
(``runs/lsu_top_repeat_compare_be3ebf3.txt``). With the tile's equality
above, the flow so far gives one layout on two machines at 8 threads, at
both levels, through the post-route clock stage.

The second top build was stopped at 05:00 in its detailed route, which it
shared with the release run's to within a minute, so that the release run
had the cores to itself; it gave no figure that the release run does not.

Where the top's time goes
~~~~~~~~~~~~~~~~~~~~~~~~~

Each step of the clock stage and each round of the routed ECO runs the
detailed router on the routed top. On this machine the clock stage's first
step, which routes 12 clock nets again, took 55 minutes:

    1.4 min   pin access, then the router stopped on u_tile_0/rsp_data[10]
              (DRT-1231), and the nets of the 344 pins near it were taken up
    1.2 min   pin access again and the guides
    20.8 min  iteration 0, over the whole die, 328 violations left
    23.4 min  iteration 1, over the whole die
    3 min     iterations 2 to 12, on the last violations
    5 min     database, extraction and timing

In both long iterations three of the ten progress steps that the router
prints took about five minutes each, and the other seven a minute or less
together. Two probes on a copy of the same
detailed-route database, each running the stage's first step with one
change, left that pattern as it was:

- taking up the 43 nets near the stopping pin on tile 0 alone, in place of
  the 344 on all eight tiles: iteration 0 took 22.3 minutes (85
  violations), and the router stopped on no other pin;
- also taking the clock rule off the 12 nets: the same batches took five
  minutes each again.

Two more probes ran the router on the detailed-route database with no net
taken up: it stopped at once on u_tile_0/rsp_data[10] (DRT-1231), and,
taking up that net alone and starting again, next on rsp_data[12] and then
on out_data[61], as the second run's clock stage had with the one-net
answer. The stop so comes from the detailed route's own wires at that
pin, not from the nets that a stage changes, and the cause was not traced.
That probe was stopped before it routed, so the time of a call that
routes nothing again is not known.

A last probe told the router to reuse the access points of the first
detailed route in place of finding its own (``detailed_route
-no_pin_access``), to see whether the stop would go; the router aborted on
an assertion in its table of access points before it routed.

So neither the number of nets taken up nor the clock rule sets the time;
each call of the router costs two passes over the whole die of about 20
minutes each on this machine. A top build makes four to six such calls
after its detailed route (two in the clock stage, one to three in the ECO
with its repair rounds). That is why ``make signoff`` takes more than one
session here: the tile takes 55 minutes, the top through its detailed route
2 hours, and the clock stage and the ECO 3 to 4 hours more.

State at landing
~~~~~~~~~~~~~~~~

When this was written (08:05 UTC, five and a half hours into the run), the
release run was in its routed ECO: round 0 had found 13 pins over a slew
or load limit and 40 within 3% of one at +11.1 / +0.4 ps, repaired them,
and its route, which again stopped once on u_tile_0/rsp_data[10] and took
up 344 nets, was in its second iteration. At 08:23 that route had ended
with 3 violations, and the stage's repair of them, 4 nets taken up, was
one more call of the router, again starting with a pass over the whole
die. The run has no summary line,
no final top, no flat timing or clock report of a final 1.1 top, no
``--release`` run of the top and no second build past the detailed route,
and the stop at the end of this working session ends it. Its folder is
kept on this machine's cache for the next session, but a release run is
to be one ``make signoff`` from an empty folder, so it can serve there as
a record of the stages' times and figures, not as the release run.
