Top with the two-sample counter fetch
=====================================

Runs lsu_top_fetch_sample_a and lsu_top_fetch_sample_b, on this machine (15
cores) on 26 December 2026, in a checkout whose ``build/`` started empty.

Cause and fix
-------------

Each ring station copied the 65 counter bits of its tile (``stat_issued``,
``stat_merged``, ``stat_error``) at the first ``ring_clk`` edge after its
synchronizer showed the tile's ``stat_ack`` toggle. The bits cross from
``core_clk`` without a synchronizer. A ``core_rst_n`` or ``tile_iso`` that
sets the isolation register closes the 65 clamps one after another, and a
``tile_rst_n`` clears the tile's snapshot registers, so a copy edge that
falls inside that spread took some bits from the counts and some already 0.
Since commit c34d226 the station samples the bits, registers whether they
still equal the sample a cycle later, and copies the sample only then. The
fetch closes two ``ring_clk`` edges later (F0 + 6).

The top bench's ``test=fetch_skew`` forces the stations' counter inputs to 0
in two groups 3 to 8 ns apart around the copy edges. It runs in ``make
fetch-skew``, since the sign-off bench may not reach inside the top::

    station before the change   tile 0 fetch with bits cleared 1.00 ns before edge A3 and
                                the rest 5.48 ns later gave issued 00000159 merged 00000000
                                error 0, expected 00000159 00000010 0 or zeros  (BENCH FAIL)
    station of c34d226          16 fetches closed with the counts, 24 with zeros  (BENCH PASS)

The sign-off mutant check on the new station left three mutants of its
control alive (the copy condition stuck at 1, the first sample's condition
inverted). ``test=ring`` now reads every station at each edge from F0 + 1
to F0 + 9 and catches them; the mutant check of ``make ci`` at 2efc2e6
reported no survivor.

Synthesis of the top went from 18,671 to 20,890 cells (4,265 registers),
about 277 cells a station.

The tile
--------

No input of the tile changed since be3ebf3. Built from the empty folder at 8
threads in 52 minutes, every stage gave the DEF checksum of the release run
of be3ebf3 (``runs/lsu_tile_repeat_compare_a75db60.txt``), and ``signoff run
signoff/lsu_tile.toml`` ended "SIGNOFF PASS lsu_tile: 28 passed" at +22.9 ps
setup and +2.2 ps hold at SS, the figures of its record.

Run lsu_top_fetch_sample_a (commit 6ad8587 with c34d226's station)
------------------------------------------------------------------

The first top build on the new station stopped at its global route with
GRT-0116 after 50 extra iterations: 29 gcells over capacity on M2 to M6 (7
horizontal and 1 vertical at most), all at tile 7's north-east corner, x
124.8 to 127.7 um and y 543 to 553 um. Tile 7's ``stat_*`` and
``cfg_region`` nets, station 7's sampled counter nets and the north scan
pins meet there, in the 8 um north margin. Commit a75db60 makes that margin
10 um (the die 555.654 um tall in place of 553.734); the tiles stay where
they were.

Run lsu_top_fetch_sample_b (commit a75db60)
-------------------------------------------

The top's layout stages ran at 12 threads (commit 6ad8587), and the clock
stage's sizing step ran in the routed ECO's first round, sharing its route.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - floorplan to global route
     - 13 min
     - global route with no overflow; setup +10.0 ps, hold +10.2 ps
   * - detailed route
     - 64 min
     - 0 violations after 33 iterations
   * - clock stage
     - 58 min
     - a BUFx4 at the pins of tiles 1, 2, 5 and 6 (-18.5 to -12.8 ps from
       the mean at SS), one route after a DRT-1231 stop on
       ``u_tile_7/rsp_data[18]`` (344 nets taken up), 0 violations
   * - routed ECO
     - 53 min
     - round 0 at +9.1 / -5.0 ps with 39 pins over a slew or load limit
       (most on the clamp gates' enable inputs) and 43 near one. It sized
       the drivers of seven tile pins (below) with its repairs, routed 225
       nets after one more DRT-1231 stop on the same pin, 0 violations.
       Round 1 at +8.8 / +5.8 ps with no pin over or near a limit, so the
       margins were met after one route
   * - threshold ECO and final
     - 4 min
     - no swap; +8.8 ps setup, +5.8 ps hold; 31,954 cells (tiles, taps and
       fill aside), 166 of them SLVT (0.5%)

The top made three calls of the detailed router: its detailed route, the
clock stage's buffers and the ECO's first round. The release run of
be3ebf3, at 8 threads with the sizing as a second routed step of the clock
stage, took 1 h 39 min and 1 h 48 min for the first two and was still in
the ECO's first route after five and a half hours. Here the top took 3 h 12
min from its floorplan to its GDS. At 12 threads a pass of the router over
the whole routed die took 13 to 20 minutes.

The tile pins at SS, in ps from the top registers' mean arrival, as each
stage measured them on its own extraction (the ECO's sizes as estimated on
round 0's wires, before their route)::

    tile    after route   clock stage   ECO's sizes (estimate)
    0       -9.5          -9.3          -9.3   no size comes nearer
    1       -18.5         +13.7 (buffer) +1.8  BUFx4 to BUFx5
    2       -13.4         +19.5 (buffer) -0.7  BUFx4 to BUFx8
    3       +15.1         +15.3          +3.2  BUFx4 to BUFx5
    4       +5.6          +5.8           +5.5  BUFx4 to BUFx3
    5       -12.8         +19.9 (buffer) -0.1  BUFx4 to BUFx8
    6       -15.9         +16.6 (buffer) -3.5  BUFx4 to BUFx8
    7       -2.0          -1.8           -1.8  within 3 ps, left

When its margins were met in round 1, the ECO closed the incremental global
route that the round had opened with ``global_route -end_incremental`` and
no report file, and OpenROAD wrote its congestion report to a file named
with the single character 0x04 in the checkout's root. It had the size of
the global route stage's own report (14,202 bytes) and began with a
horizontal congestion entry on the tiles' ``cfg_region`` nets; the round
had nothing to route. The file was removed before it was read in full. Giving that call a
report file changes an input of the ECO, so it waits for the next build of
the top.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/lsu_top.toml --record`` at 10 jobs took 29 minutes
and ended::

    SIGNOFF FAIL lsu_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  drc          3 of 4 items passed, 1672 s
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (127.28, 66.78) in lsu_top, (127.26, 66.78) in lsu_top; stock blocks have none
            note: the deck ran on 191 of the die's 952 windows; --seed draws others

At that spot the top's net ``tile_out_ready[3]`` has a via on M4 from
127.285 to 127.331 um. The tile's GDS holds an M4 patch of its pin
``out_data[114]`` from 127.212 to 127.261 um, while the tile's LEF abstract
gives that pin's M4 only to 127.235 um. The top's router saw 50 nm where the
layout has 24 nm. The route of the net also makes a small detour there
(M4 from 127.308 to 127.404 um at y 66.78 um).

A probe outside the project measured the spacing of the drawn M4, M5 and
M6 in bands along every tile's east, west and north edges of the final GDS.
Besides this spot it found six places on M4 where the tile's drawn wire to
an east pin ends at 127.404 um and the top's via on the pin begins at
127.429 um, eight on M5 and seven on M6. The deck reads the drawing datatype
alone, as the probe did, and whether its rules flag those places was not
worked out. They lie outside the windows that the deck ran.

The figures of the other checks::

    setup, worst mode and corner     +16.8 ps (func, SS)
    hold, worst                      +6.0 ps (FF)
    port skew                        28.9 ps
    IR drop                          1.35% VDD_TILE, 1.33% VSS, 0.69% VDD
    workload power                   78.9 mW (68.4 mW in the tiles)
    cells                            31,954 placed, 20,890 synthesized
    coverage, mutants                100% lines and branches, 30 of 30 and 20 of 20

``make flat-timing`` passed every mode and corner: setup at SS +22.9 ps
inside a tile, +16.8 ps inside the top and +68.4 ps between the levels,
hold at FF +13.3, +6.5 and +10.4 ps. ``make clock-report`` put the tiles at
-9.8 (tile 0) to +4.9 ps (tile 4) from the top registers' mean at SS, and
+7.3 to +24.8 ps at FF.

``make signoff`` on the same build, started at 500a8ea with the layout up
to date, ended "signoff: 13 passed, 5 failed" in 49 minutes::

    PASS  tile-final            0 min
    PASS  tile-abstract         0 min
    PASS  top-final             0 min
    PASS  top-bumps             0 min
    PASS  handoff-tile          0 min
    PASS  handoff-top           5 min
    PASS  signoff-lsu_tile      5 min
    FAIL  signoff-lsu_top      37 min   29 passed; failed: drc (the same two markers)
    PASS  scan-shift-sim        1 min
    PASS  scan-shift-sim-top   15 min
    FAIL  reset-x-sim           2 min   528 ring register bits unknown
    FAIL  powerdown-sim         5 min   528 ring register bits unknown
    PASS  upf-check             0 min
    FAIL  handoff-extras        0 min   not run, because powerdown-sim failed
    PASS  flat-timing          10 min
    PASS  clock-report          2 min
    PASS  scan-enable-timing    4 min
    FAIL  check-targets         0 min   not run, because signoff-lsu_top failed

The top's record check passed there against the figures that the run
before wrote. The 528 unknown bits are the 65 sample bits and the match
flag of each of the eight stations, which had no reset; the specification
clears every ring register in one cycle of ``ring_rst_n``. Commit a65489f
resets them, and passes the top bench and ``make fetch-skew``; the top has
not been built with it.

Not run: a second top build at 12 threads to compare with this one.
