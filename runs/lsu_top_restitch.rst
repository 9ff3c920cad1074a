Top on the restitched tile
==========================

``make top-top_final TOP_BUILD=build/lsu_top THREADS=8`` on the views of the
tile of run lsu_tile_restitch_b (123.66 x 61.83 um), so the top's die is
161.692 x 553.734 um with 6.138 um channels and the 34 um strip.

Run lsu_top_restitch_a (commit e05b80c without the later top changes)
---------------------------------------------------------------------

Clock tree: the tiles' registers -0.9 to +22.8 ps after the top's mean
arrival at SS (663.6 ps), +24.7 to +42.3 ps at FF. At global route, setup
fell from +11.7 to -34.1 ps after repair (hold -17.7 to +3.7, 1,533 hold
buffers): the path from tile 0's isolation register through its clamp tree
into ``u_tile_0/req_ready`` lost 40 ps because the tile's clock pin arrived
that much earlier at SS on the routes after repair. Stopped in detailed
route; the global-route stage now repairs again on the new routes while
setup or hold is negative (up to three rounds). Run lsu_top_restitch_b, with
the far-sink buffers added to the tree stage, was stopped in global
placement to restart with the tile's final views.

Run lsu_top_restitch_c
----------------------

Stage figures (flow estimates; extracted from the detailed route on)::

    3_top_place            wns +72.1                  23,354 cells
    4_top_cts              wns +18.3   hold +10.2     49 far-sink groups on buffers of their own
    5_1_top_global_route   before repair -46.2 / hold -7.2
                           round 1 on the new routes -0.9 / +0.3
                           round 2 on the new routes +13.4 / +7.4, no overflow
    5_2_top_detailed_route violations 10,210, 1,555, 1,077, 39, 5, 4 (iterations
                           7 to 24), 2, 3, 3, 2, 0; 23.9 min on 8 threads,
                           peak 16.3 GB
    5_3_top_eco            before +17.3 / -4.4, 253 pins within 10% of a limit;
                           108 buffers in 76 nets, 6 resized, 6 hold buffers;
                           route 10,330 ... 0; after +14.3 / +3.6
    5_4_top_eco_vt         stopped: ``wire13305/A`` 334.2 ps against 320

The ECO's new buffers have no parasitics until the next extraction, so
repair_design sized them as if their nets had no wire: ``wire13306``
(BUFx3) drives about 140 um to ``wire13305`` on the scan path into tile 2's
west-edge ``scan_in[3]``. The flavor stage swapped it and its neighbour on
tile 1's ``scan_in[1]`` to SLVT and still read 322.9 ps, so it stopped. The
ECO stage now judges its own result again after each route and repairs again
(up to three rounds).

A database of this run, copied before the next run replaced it, was filled,
streamed and signed off by hand outside make (``build/signoff/probe``); it
rests on the same inputs but is not a make result. Its whole run:
SIGNOFF FAIL, stopped by hand in the deck (drc) after 55 minutes; of the
checks that finished, all passed (among them slack, routing, lvs, crossings,
ir, gatesim, mutants) but two:

- electrical: ``wire13305/A`` 334.2 ps against 320 at SS, the net above.
- clocks: port skew, ``u_isolation_0.iso_q`` clocked 100.1 ps after the
  top's port registers' mean arrival at SS (62.5 ps allowed), 5 of 1,558 port
  registers over at SS, 3 at TT, 1 at FF. The far-sink buffer that now keeps
  its clock slew sharp hangs below its leaf buffer, at the end of a long leaf
  wire, so the isolation registers come late.

Run lsu_top_restitch_d (commit 4a53ea9)
---------------------------------------

It reuses run lsu_top_restitch_c's databases up to the detailed route (their stage inputs unchanged), then runs the ECO
in rounds::

    round 0   wns +17.3  hold -4.4   56 pins within 3% of a limit
              213 nets with new or moved pins; route 10,370 ... 0 (24 iterations)
    round 1   wns +14.5  hold +6.2   1 pin within 3% (wire13305/A)
              20 nets with new or moved pins; route 10,090 ... 0
    round 2   wns +14.5  hold +6.1   none: margins met
    5_4_top_eco_vt   nothing to swap
    6_top_final      wns +14.5, hold +6.1; 28,379 cells (tiles, taps and
                     fill aside), 5 SLVT; GDS

Each full reroute took about 25 minutes on 8 threads. The chain ran through
make from the floorplan to the GDS with no step by hand.

Sign-off and the project's own checks (run lsu_top_restitch_d)
--------------------------------------------------------------

``signoff run signoff/lsu_top.toml --record -j 8``: SIGNOFF FAIL, 28 checks
passed, clocks failed::

    slack        setup +5.6 ps (bank_req_ready[0] to bank_req_addr[5], SS),
                 hold +1.2 ps (FF), every mode
    ir           VSS 1.47%, VDD_TILE 1.35%, VDD 0.82% (at most 1.8%)
    drc          0 judged markers; the deck ran on 191 of 952 windows
    electrical   worst slew 300.2 ps (320 allowed), worst load 19.3 fF
    levels       the tile's whole run (tile_restitch_c) says PASS
    clocks       fail port_skew/{func,tiles_off}/{SS,TT}/core_clk:
                 u_isolation_0.iso_q at 760.2 ps against a mean of 663.3 ps
                 at SS, 97.0 ps (62.5 allowed); 5 of 1,558 port registers over

``make flat-timing`` (both final netlists, each tile copy's SPEF) passed in
every mode at SS and FF; the worst figures::

    Mode   Corner Check   Flat tile  Tile alone  Flat top  Top alone  Crossing
    func   SS     setup        20.7        20.7       0.5       14.5      11.8
    func   FF     hold         13.9        13.8       1.2        6.1      15.6

``make clock-report``: the tiles' registers -11.6 to +17.9 ps from the top's
mean at SS (663.3 ps), +9.6 to +30.8 ps at FF. ``powerdown-sim``,
``reset-x-sim``, ``scan-shift-sim``, ``scan-shift-sim-top`` (708 s) and
``upf-check`` passed on the hand-off netlists of both levels, and
``make check-targets`` passed every target (array 239,595 cells, +7.0%).

Run lsu_top_restitch_e (commit cb495af)
---------------------------------------

The far-sink buffers of run d are driven from their leaf buffer's input net
instead of from the leaf, so that their sinks see one buffer, as the leaf's
own sinks do. The stages from the clock tree on ran again through make::

    4_top_cts              wns +17.9  hold +9.8   48 far-sink buffers
    5_1_top_global_route   before repair +4.4 / -7.9; round 2 on the new
                           routes +9.0 / +10.1, no overflow
    5_2_top_detailed_route violations 10,067, 1,454, 898, 26, 3, 3, 0;
                           25.7 min on 8 threads, peak 16.3 GB
    5_3_top_eco            round 0 +9.8 / -7.4, 99 pins within 3% of a limit;
                           round 1 +0.8 / +4.6, 3 pins; round 2 +10.2 / +6.5,
                           margins met
    5_4_top_eco_vt         nothing to swap
    6_top_final            wns +10.2, hold +6.5; 27,367 cells (tiles, taps
                           and fill aside), 6 SLVT; GDS

``signoff run signoff/lsu_top.toml --record -j 8``: SIGNOFF OPEN, 28 checks
passed, clocks open on the pending row::

    slack        setup +2.6 ps (SS), hold +6.5 ps (FF), every mode
    ir           VSS 1.44%, VDD_TILE 1.35%, VDD 0.77% (at most 1.8%)
    drc          0 judged markers
    clocks       port_skew/{func,tiles_off}/{SS,TT}/core_clk:
                 u_isolation_3.iso_q at 746.0 ps against a mean of 668.8 ps
                 at SS, 77.2 ps (62.5 allowed), 68.0 ps at TT; 1 of 1,558
                 port registers over

``make flat-timing`` failed in func at SS: setup -18.4 ps at 28 endpoints,
all from ``u_isolation_0.iso_q`` into tile 0's ``req_addr`` registers. In
the flat view that register is clocked at 750.0 ps (SS, late), 94 ps of it
in the far-sink buffer ``clock_far_288882`` and the 93 um of wire to its
input from the tree node ``clkbuf_4_1_0_core_clk_regs``. Every other mode
and corner passed; hold +6.5 ps at FF. No pin was over its slew or load
limit in the flat view (slew slack 21.2 ps at SS).

The buffers sat at their sinks' centre and took their input from a tree
node 50 to 120 um away, so the wire that run d had below the leaf buffer
came above it instead. At the tree stage the placement estimate had read
-11 to +55 ps for the isolation registers, against +77 to +87 ps after
routing. The tree stage now moves each far group onto the nearest leaf of
its tree when that leaf's buffer lies within 25 um (46 of 48 groups), and
otherwise buffers it beside that nearest leaf buffer, from the buffer's own
input net (2 groups, both at the foot of the strip by tile 0). The
estimate then reads -13 to +21 ps for the isolation registers.

Run lsu_top_restitch_f (commit 446af1f)
---------------------------------------

The tree stage as described above. The stages from the clock tree on ran
again through make::

    4_top_cts              wns +20.7  hold +10.4
    5_1_top_global_route   after repair +11.4 / +9.2, no overflow
    5_2_top_detailed_route routed, no violation left
    5_3_top_eco            round 0 +4.4 / +4.4; round 1 +11.9 / +2.9;
                           round 2 +12.3 / +1.8; round 3 +11.5 / +6.0,
                           "margins not met after 3 rounds": the output
                           port scan_out[32] was within 3% of its slew
                           limit in every round
    5_4_top_eco_vt         stopped: scan_out[32] at 332.3 ps against the
                           flow's design-wide 320 ps at SS, and the stage
                           failed to look the port up as a pin

On the extracted route at SS the top's core_clk registers read -28 to
+24 ps from their mean, and the isolation registers -14 to +21 ps, so the
tree change cured the late isolation clocks. The failing net runs from
``u_crossbar`` through the port buffer ``scan_out_buffer_32`` (at 158.4,
214.7 um) and two long-wire buffers, the last at 150.6, 345.1 um, to the
port at the north edge (137.3, 553.65 um): 210 um of M5 with 32.5 fF and no
repeater. The kit's cells carry their 320 ps limit on their own pins, but
the ports had none in the flow's constraints, so repair at placement and at
global route never saw the slew at the port; the ECO, which sets the limit
design-wide, did not mend it either. A fill and GDS written by hand outside
make from the ECO's database are not a result of the flow and were not
kept.

Commit 8112321 sets the 320 ps limit design-wide in the top's flow
constraints, so that every repair from global placement on sees the ports'
slews, and lets the threshold-flavor stage find a port's driver.

Runs lsu_top_restitch_g and _h (commits 8112321 and 3de218a)
-------------------------------------------------------------

Run g set the limit in the flow's constraints, which global placement also
reads. Its placement differed from run f's: 207 cells crowded into the east
end of the channel between tiles 1 and 2 (x 122 to 130 um, y 132 to
150 um), and the global route stopped with 135 overflows there (GRT-0116).
Run h set the limit from placement repair on instead, so that global
placement read run f's constraints again. It routed globally with no
overflow at +2.9 ps setup and +6.6 ps hold. On its global-route parasitics
at SS, scan_out[32], [33] and [34] read 403, 402 and 402 ps: repair, with the
limit set, had again left the last 208 um from a long-wire buffer to each
port without a repeater. Their port buffers lay 245 to 360 um from the
ports, by the last registers of their chains. Run h was stopped at its
detailed route.

Commit 97a88e2 moves an output port's buffer beside its port at the
placement stage when global placement left it more than 50 um away: the
four scan_out buffers of the north edge, 88 to 360 um away, and no other
output port's (the next is 48.8 um). The long wire then ends on the
buffer's input, whose Liberty limit repair honours.

Run lsu_top_restitch_i (commit 97a88e2)
---------------------------------------

Built by ``make signoff`` in a fresh clone whose build folder began
empty. Its tile steps ran at e7a0da3 (no input of the tile has changed
since) and gave run lsu_tile_restitch_b's figures again: +18.5 ps, hold
+13.8 ps, 26,402 cells, one register swapped to LVT. The top ran at
97a88e2, from the stages that runs g and h had left in that folder whose
inputs were unchanged (synthesis to global placement and scan stitching);
its top-final step took 107 minutes on 8 threads::

    3_top_place            4 port buffers moved to their ports (88 to
                           360 um); repair inserted 100 buffers on 50 nets
                           over a slew limit; wns +72.1; 23,424 cells
    4_top_cts              wns +15.9  hold +9.2; 47 far-sink groups moved
                           or buffered; 3,234 hold buffers
    5_1_top_global_route   before repair -5.4 / +1.5; round 2 on the new
                           routes +7.9 / +9.6, no overflow; no pin or port
                           over 320 ps at SS
    5_2_top_detailed_route violations 10,244, 1,542, 968, 44, 6, ... 1, 0;
                           31.0 min on 8 threads, peak 16.4 GB
    5_3_top_eco            round 0 +9.1 / -4.3, 76 pins within 3% of a
                           limit; round 1 -0.9 / +6.3, none; round 2
                           +21.9 / +6.9, margins met
    5_4_top_eco_vt         nothing to swap, no pin over a limit
    6_top_final            wns +21.9, hold +6.9; 27,433 cells (tiles,
                           taps and fill aside), 4 SLVT; GDS

Round 1's worst path ran from ``bank_req_ready[0]`` through three hold
buffers that round 0 had added into ``bank_req_addr[35]``; round 2 mended
it.

``make clock-report`` on the final netlists and extracted parasitics: the
top's core_clk registers at SS from 642.6 to 683.8 ps (mean 660.0 ps), the
tiles' means -7.9 to +24.5 ps from it (within 30 ps); at FF +17.4 to
+29.7 ps, reported only.

``make flat-timing`` fails two of its six sessions at SS:

    func       SS  setup -5.0 ps at 25 endpoints: u_isolation_0.iso_q into
                   tile 0's req_addr registers, through the clamp enable's
                   buffer tree (a BUFx2 drives 51 loads, 174 ps at 201 ps
                   slew); the launch is clocked at 727.6 ps and the
                   capture at 600.4 ps
    tiles_off  SS  setup -1.5 ps at 3 endpoints: bank_req_ready[0] into
                   bank_req_addr[35], inside the top (+21.9 ps on the
                   tile's views in the top's own report)

Every other session passes: hold +6.9 ps at FF inside the top, +11.6 ps
between the levels; no pin over its slew or load limit (slew slack 14.7 ps,
load 5.2 fF at SS).

Sign-off of run lsu_top_restitch_i
----------------------------------

``signoff run signoff/lsu_top.toml --record -j 7``, after the pending row
for port skew was removed (commit 3184846)::

    SIGNOFF PASS lsu_top: 29 passed; not applicable: frozen, antenna,
                 rebuilt, faults, record
    slack        setup +13.6 ps (func and tiles_off, SS), hold +6.9 ps (FF)
    clocks       port_skew core_clk 23.8 ps at SS (u_isolation_0.iso_q at
                 683.8 ps, mean 660.0 ps), 23.2 ps at TT and FF; 0 of 1,558
                 port registers over; clock slew 35.4 ps at TT (60 allowed)
    ir           VDD_TILE 1.35%, VSS 1.30%, VDD 0.76% (at most 1.8%)
    drc          0 judged markers
    size         27,433 cells placed, 18,671 synthesized; power 78.7 mW

The release run's own sign-off step, at 97a88e2, still held that row, and
read SIGNOFF FAIL on it alone ("nothing fails under the pending row ...:
remove the row"), with the same figures and 29 checks passed.

``make check-targets`` on both sign-off reports: every target passes; the
array holds 238,649 cells (8 x 26,402 + 27,433), +6.5% on the estimate;
static drop at 1.25 times the peak with the tile's share: VDD_TILE 2.15%,
VSS 2.11%, VDD 0.95% (at most 3%). ``powerdown-sim``, ``reset-x-sim``,
``scan-shift-sim``, ``scan-shift-sim-top`` and ``upf-check`` passed on the
hand-off netlists of both levels.

Release run (make signoff)
--------------------------

A fresh clone with an empty build folder. ``make tile-final`` and ``make
tile-abstract ABSTRACT_SOURCE=6_final`` ran first, on 8 threads at
e7a0da3; ``make signoff`` then ran at 97a88e2, so that its tile steps found
the tile up to date (0 min). Its step results::

    PASS  tile-final            0 min
    PASS  tile-abstract         0 min
    PASS  top-final           107 min
    PASS  top-bumps             0 min
    PASS  handoff-tile          0 min
    PASS  handoff-top           2 min
    PASS  signoff-lsu_tile      8 min
    FAIL  signoff-lsu_top      37 min
    PASS  scan-shift-sim        0 min
    PASS  scan-shift-sim-top   15 min
    PASS  reset-x-sim           3 min
    PASS  powerdown-sim         6 min
    PASS  upf-check             0 min
    FAIL  flat-timing           9 min
    PASS  clock-report          2 min
    FAIL  check-targets         0 min
    signoff: 13 passed, 3 failed

signoff-lsu_top failed only on the stale pending row (see above);
flat-timing failed func and tiles_off at SS with the figures of run i
above; check-targets did not run, since it needs signoff-lsu_top to pass.
