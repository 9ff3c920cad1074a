Flat timing closure: tile views, budget reference, clamp-enable tree
====================================================================

Flat timing of run lsu_top_restitch_i failed func at SS by 5.0 ps (from
``u_isolation_0.iso_q`` into tile 0's ``req_addr`` registers) and
tiles_off at SS by 1.5 ps (``bank_req_ready[0]`` into ``bank_req_addr[35]``).
Each cause was read off the paths of the top alone on the tile's views and
of the flat design, both on run lsu_top_restitch_i's final netlists and
extracted parasitics at SS.

Causes
------

The tile's views. The same path read +37.5 ps on the views and -5.0 ps flat.
The view's setup arc on ``req_ready`` was 254.8 ps where the flat path gives
299.5 ps. ``write_timing_model`` sets the tile's derates aside, and the top
derates delay arcs only, so the tile's 5% OCV never reached a check (36 ps
here). The arc was also written at zero input slew, where the pin sees 95 ps
(19 ps more), less 10 ps from the clock pin's own slew. The abstract step
now times every setup and hold arc again with the tile's derates at input
slews of 10, 40, 100, 200 and 320 ps and writes them as tables, with a
320 ps limit on each data input. It first checks that its timing without
derates at zero slew gives the model's values (253 inputs within 0.5 ps).
The clock pin is timed at the slew of the top's tree (60, 38 and 27 ps).
With those views, the top alone still read setup 7.8 to 8.6 ps better than
flat over the 60 worst tile inputs at SS, and hold 6.5 ps (SS) and 4.2 ps
(FF) worse. The flow's constraints add 10 ps of setup uncertainty at the
tiles' clock pins for that.

The budget reference. Flat timing counted the top's port budgets from the
mean over both levels' registers (671.5 ps at SS) where the top's sign-off
uses the top's own (660.0 ps). Counted from the top's own, the tiles_off
path reads +13.6 ps flat, the sign-off's figure (``make flat-timing`` on run
lsu_top_restitch_i's results with commit 32dde17's scripts). Func at SS
still failed by 5.0 ps there, since that layout is unchanged; crossing hold
at FF went from 11.6 to 5.9 ps, since the inputs' zero minimum delay now
counts from the earlier reference.

The clamp-enable tree and the isolation clock. Repair had buffered each
clamp-enable net as a chain (331 ps from the register to the gates), and
the isolation registers sat on late leaves. Placement now builds a
two-level tree (16 BUFx4f leaves of at most 24 loads, a BUFx12f root), which
the placement-stage report puts at about 120 ps, and the tree stage moves
each isolation register one stage up where that stays within 45 ps of the
mean.

Run lsu_top_closure_a (commit ce3c845)
--------------------------------------

``make top-top_final TOP_BUILD=build/lsu_top THREADS=8`` on the new tile
views, beside the release run below::

    3_top_place            wns +42.9                  23,528 cells
    4_top_cts              wns +10.6   hold +10.8     isolation registers 5 of 8 moved up (-32.0 to -43.9 ps from the mean); 3 kept
    5_1_top_global_route   before repair -36.0 / -7.2, round 1 +6.3 / +1.9
    5_3_top_eco round 0    -5.9 / -7.4   171 pins near a limit
                round 1    +1.0 / -12.0   60 pins
                round 2    +8.4 / +3.2    41 pins
                round 3   -18.5 / +5.2    margins not met after 3 rounds
    5_4_top_eco_vt         FLOW FAIL: 50 pins over their slew or capacitance limit

The pins left over their limit are the scan-enable pins of the ``cfg_region``
registers and of ring station 7 at the north end, on the ``scan_en`` tree,
which every repair round left within 3% of 320 ps and the last round
pushed over. Round 3 also lost 27 ps of setup. No sign-off and no flat
timing ran on this run.

The cause, read off the ECO's database and its round-3 extraction: repair
had left ``scan_en`` as nets of up to 79 loads along the north rows (a
BUFx10 at 210 ps on placement's estimate), and after routing the far SE
pins saw 389 to 416 ps behind a BUFx24 whose own output was at 27 ps, so
the wire was the delay. Each ECO round put one more buffer beside the
driver (``wire14355``, ``wire14517``, ``wire14859``, all within 1 um), whose
new net had no parasitics until the next extraction, so the pins never
moved. Placement now builds the ``scan_en`` tree itself, like the
clamp-enable trees: 3,693 loads cut into 256 leaves of at most 16
(BUFx4f), then 32 and 4 branches of at most 12 (BUFx12f). And since every
ECO round routes every net again, slack moves by tens of ps between rounds,
so the ECO now keeps the best measured round when the margins are not met.

Release run (commit ce3c845)
----------------------------

``make signoff`` in a fresh clone with an empty ``build/``: tile-final
(68 min), tile-abstract, top-bumps, handoff-tile, signoff-lsu_tile and
scan-shift-sim passed. top-final failed at the same step, with the same
figures, and every step that needs it failed as not run.

Run lsu_top_closure_b (commit 6323730)
--------------------------------------

``make top-top_final TOP_BUILD=build/lsu_top THREADS=8`` from placement::

    3_top_place            wns +42.7                  23,678 cells; scan_en tree 256 + 32 + 4 buffers, worst SE slew 151 ps (estimate)
    4_top_cts              wns +19.4   hold +9.4      isolation registers 6 of 8 one stage up
    5_1_top_global_route   before repair -5.7 / +5.9, round 1 +4.0 / +6.6
    5_3_top_eco round 0    -16.0 / +3.9   109 pins near a limit, 80 over
                round 1    +3.4 / +5.8    none near   margins met, round 1 kept
    5_4_top_eco_vt         no swap
    6_top_final            +3.4 / +5.8    27,933 cells

Round 0's worst paths ran from ``core_rst_n`` into the bank arbiters and
response skids, through repair's reset nets of 54 to 80 loads, which after
routing were 1.5 to 1.9 times slower than placement's estimate, like
``scan_en`` before. One ECO round mended them. A placement repair with a
fanout limit of 24 over the whole design was tried and dropped: placement
setup fell from +42.7 to +1.4 ps.

``make flat-timing`` on the final netlists and parasitics of this run and
of tile run lsu_tile_restitch_b passed every mode and corner for the first
time. Against run lsu_top_restitch_i's layout, timed by the same scripts
(the new budget reference):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Class
     - lsu_top_restitch_i
     - lsu_top_closure_b
   * - func, SS
     - setup between the levels
     - -5.0 ps
     - +26.1 ps
   * - func and tiles_off, SS
     - setup inside the top
     - +13.6 ps
     - +2.5 ps (``core_rst_n`` into a response skid)
   * - func, FF
     - hold inside the top
     - +6.9 ps
     - +5.8 ps
   * - func, FF
     - hold between the levels
     - +5.9 ps
     - +15.0 ps
   * - every mode
     - tile's own paths, setup at SS and hold at FF
     - +20.7 and +13.9 ps
     - +20.7 and +13.9 ps

The isolation registers' paths, the old worst, kept 207 to 375 ps of setup
slack at SS on the top alone. The top's sign-off of this run failed one
check: the clock slew at TT on five isolation registers, 110.2 ps against
60 ps, since one stage up put each on a trunk net (``clknet_4_*``). Every
other check that ran passed (setup, hold, slew, IR, LVS, routing, gatesim
on the new bench), and the run was stopped before DRC and mutants, its
verdict known. The isolation registers now stay on their own leaves: their
slack does not need an early clock.

Run lsu_top_closure_c (commit d7343a0)
--------------------------------------

The same flow from the tree stage, with the isolation registers on their
own leaves (+16.0 ps at most against the mean at SS)::

    4_top_cts              wns +20.0   hold +9.9
    5_1_top_global_route   before repair -28.4 / +5.9, round 1 +4.5 / +0.6
    5_3_top_eco round 0    -11.9 / +3.0   9 pins over a limit
                round 1     +5.2 / -0.8
                round 2     -0.4 / +6.9   (6 nets changed)
                round 3     +6.1 / +7.2   margins met, round 3 kept
    5_4_top_eco_vt         no swap
    6_top_final            +6.1 / +7.2    27,998 cells, 52 SLVT

Round 2 changed six nets and round 3 moved setup by 6.5 ps, which is the
noise of routing every net again. Setup and hold traded places in rounds 1
and 2: the hold buffers of round 2 went onto ``bank_req_addr`` inputs that
``bank_req_ready`` reaches late.

``make flat-timing`` on this run and tile run lsu_tile_restitch_b passes
every mode and corner::

    Mode       Corner Check   Flat tile  Tile alone  Flat top  Top alone  Crossing
    func       SS     setup        20.7        20.7      24.6        6.1      54.8
    func       FF     hold         13.9        13.8       0.9        7.2      13.0
    tiles_off  SS     setup        26.0        20.7      24.6          -     162.2
    shift      FF     hold         13.9        13.8       0.9          -      13.0

The worst flat hold, +0.9 ps at FF, runs from the ``bank_rsp_data[106]``
input into bank 1's response skid. The clock report puts every tile's
registers -21.1 to -7.6 ps from the top's mean at SS, and ``make
scan-enable-timing`` gives 1,987 ps from ``scan_en`` to its farthest SE pin
against the 10 ns shift period, at 107 ps of slew at most. The top's whole
sign-off of this run is in ``runs/signoff.csv``.

Run lsu_top_closure_d (commit 69b41bb)
--------------------------------------

The release run at d7343a0 failed hold at FF by 3.4 ps on ``tile_rst_n``,
where the flow had read +6.4 ps. The cause was checked on the database and
parasitics of run lsu_top_closure_c, in OpenROAD sessions of both corners:
the ``bank_rsp_data`` hold reads +7.2 ps with the constraints read before
the SPEF (as every top stage did), +1.4 ps with the SPEF read first, and
+0.9 ps in sign-off, which loads FF alone. The budget reference was chosen
on clock arrivals without wires; choosing it with both corners loaded
rather than one accounts for the last 0.5 ps (``rsp_tag[0]`` at 370.1 ps
against ``rsp_tag[16]`` at 369.6 ps, the FF mean). The three SPEFs of the
run (ECO round 3, threshold ECO, final) gave the same slack.

Changes, from the top's floorplan on (its hash follows the tile's views):

- The tree, global-route, ECO and final stages read the constraints after
  their estimate or extraction, and estimate or read it again for the
  ports' loads. The ECO reports the reference's offset from the mean at
  each round: within 2.0 ps in this run.
- The tile's views carry the mean arrival at its registers per corner
  (289.0 ps at SS, 160.4 at FF), and the tree balances each tile on it in
  place of the middle of the view's clock tree paths (293.0 ps).
- The ECO's hold repair keeps the setup target.

Figures, six threads, beside the release run::

    4_top_cts              wns +31.8   hold +10.2
    5_1_top_global_route   before repair -45.2 / +5.9, round 1 +24.5 / +5.0
    5_3_top_eco round 0    -15.6 / +0.3   82 pins over a limit
                round 1     +2.8 / +5.2
                round 2     +8.1 / +4.9   margins met, round 2 kept
    5_4_top_eco_vt         no swap
    6_top_final            +8.1 / +5.3    28,278 cells, 12 SLVT

The threshold ECO still reads the constraints before its extraction (the
script serves the tile too, whose build was left as signed off), so its own
figures (+1.5 / +6.7 ps) count from the old reference.

``make flat-timing`` on this run and tile run lsu_tile_restitch_b passes
every mode and corner; the top's flat figures now equal or exceed its own::

    Mode       Corner Check   Flat tile  Tile alone  Flat top  Top alone  Crossing
    func       SS     setup        20.7        20.7       8.1        8.1      32.9
    func       FF     hold         13.9        13.8       6.7        5.3       9.9
    tiles_off  SS     setup        26.1        20.7       8.1          -     160.6
    shift      FF     hold         13.9        13.8       6.7          -       9.9

The clock report puts the tiles' registers -22.3 to +20.1 ps from the top's
mean at SS (FF: -5.3 to +39.4 ps, reported only). Tile 0 took a balance
buffer at its pin, which it had not before, and is now the latest.

The top's whole sign-off of this run (``signoff run signoff/lsu_top.toml
--record``, five cores, 60 minutes) ended SIGNOFF PASS: setup +8.1 ps at SS,
hold +5.6 ps at FF, port skew 23.0 ps at SS (limit 62.5), clock slew 32.2 ps
at TT (limit 60), worst static drop 1.38% (VSS), 1.35% (VDD_TILE) and
0.74% (VDD). The flow's final figures (+8.1 / +5.3 ps) now lie within
0.3 ps of sign-off's.

Run lsu_top_closure_e (commit 49f995f), not finished
----------------------------------------------------

The same flow from the global route, with the constraints read before the
route again (eight threads). The router found 355 clock nets (0 in run
lsu_top_closure_d)::

    5_1_top_global_route   round 1 +20.6 / +9.7
    5_3_top_eco round 0    -33.2 / -0.0   45 pins over a limit
                round 1    +11.6 / +4.8   21 pins within 3% of a limit

The run was still in the ECO's second round when this record was written,
so its clock report, flat timing and sign-off were not run.
