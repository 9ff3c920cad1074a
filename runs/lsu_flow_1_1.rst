Development builds toward Release 1.1
=====================================

These builds try the flow changes made since Release 1.0 before a release
run. None of them is a release run, and the machine carried several of them
at once, so their run times are no guide.

Run lsu_tile_rule_all: the clock rule on every clock net of the tile
--------------------------------------------------------------------

The tile was built at commit 87ddc24 in a clean folder at 8 threads, beside
the top's runs: its tree, global-route and final stages read the
constraints after the parasitics, and the clock rule went on all 902 of its
clock nets. Every stage before the detailed route read about as Release
1.0's did::

                      Release 1.0 (0dbccc7)    87ddc24
    4_cts             -3.3 / +11.6 ps          +7.9 / +11.6 ps
    5_1 after repair  +8.6 / +14.1 ps          +7.4 / +13.1 ps
    5_2 iterations    10,316 ... 1, 0          11,773 ... 5, 0
    after the route   +20.7 / +13.8 ps         -1.1 / +8.7 ps

The threshold-flavor ECO then stopped the flow ("FLOW FAIL: negative slack
after the swaps"). The worst path runs from ``u_return.slot_q[3]`` into the
enable of the clock gate of ``g_channel[3].u_window.g_data[13]``, which is
clocked 132 ps before the launching register (314.1 against 181.6 ps), through
1,001 ps of logic with a BUFx10 driving 71 fF. The route took 2 h 40 min
with three other routes on the machine.

Which change cost the 22 ps was not found. The constraint order moves only
the port budgets, and this is an internal path, so the rule is the first
suspect. The tile's clock rule now stays on its 251 trunk nets, those that
feed no register or clock gate (commit ad2d14b), and a tile build of that
commit was started to tell the two apart.

Clock stage on Release 1.0's route
----------------------------------

The post-route clock stage of commit a1ef14e ran on the detailed route of
the Release 1.0 build (``5_2_top_detailed_route``), with the tile's views
written again with the insertion table. Before any change it put the tiles
where flat timing had put the released top after its ECO, all early::

    step 0   SS  -4.2 (tile 0)  -16.8  -11.5  -15.0  -29.6 (tile 4)  -20.4  -27.0  -19.7 ps
             FF  +18.9  +9.0  +4.1  +1.0  -12.9  -4.2  +0.7  +6.9 ps

Its first step put a BUFx4 at the pins of tiles 1, 4, 5, 6 and 7, then
early by more than 15 ps. The detailed route took up the 10 nets on those
buffers and routed them around the wires in place, with no violation left.
Each buffer added 31.2 to 31.9 ps at SS::

    step 1   SS  -5.6  +14.3  -12.8  -16.4  +1.3  +10.6  +4.2  +11.0 ps

Its second step stopped before any change: a BUFx2 in place of tile 1's new
buffer put 104 ps on the pin, beyond the tile's table, and the lookup
failed. Sizes whose edge falls outside the table are now passed over
(commit 87ee7fa). That step then ran alone on the first step's database
and parasitics, without the route, and picked a size for four buffers::

    u_tile_1  BUFx4 to BUFx5    +14.3 to +2.3 ps
    u_tile_5  BUFx4 to BUFx4f   +10.6 to -0.9 ps
    u_tile_6  BUFx4 to BUFx3     +4.2 to +3.8 ps
    u_tile_7  BUFx4 to BUFx4f   +11.0 to -0.5 ps

Tiles 0, 2 and 3 (-5.6, -12.8 and -16.4 ps) kept their pins' drivers: no
size whose edge stayed inside the tables came nearer. The first
step's window is therefore 10 ps from 87ee7fa on, so that tile 3's -15.0 ps
gets its buffer. The stage was not run through its second route on this
database.

The routed ECO of a1ef14e was started on the same route. Its first
extraction, in a session of its own, read the figures of the release run's
own first round (-5.6 / +3.6 ps, 68 pins over a limit), and it was stopped
in its first incremental route to free the machine.

Run lsu_tile_rule_trunks: the clock rule on the tile's trunks
------------------------------------------------------------

The same tile built at commit ad2d14b, with the rule on its 251 trunk nets
only, in a clean folder at 8 threads::

                      Release 1.0 (0dbccc7)    87ddc24 (all)       ad2d14b (trunks)
    4_cts             -3.3 / +11.6 ps          +7.9 / +11.6 ps     +7.9 / +11.6 ps
    5_1 after repair  +8.6 / +14.1 ps          +7.4 / +13.1 ps     +11.2 / +15.0 ps
    5_2 iterations    10,316 ... 1, 0          11,773 ... 5, 0     10,102 ... 16, 0
    after the route   +20.7 / +13.8 ps         -1.1 / +8.7 ps      +22.9 / +2.3 ps
    cells             26,402                   -                   26,311

So the rule on the leaves cost the setup. Hold is now the smaller margin.
The worst hold path in the final stage's own timing runs from ``scan_in[2]``
through its port buffer into ``g_channel[0].u_window.g_data[21].data_q[21]``,
whose clock arrives 53 ps after the tile's mean (330.4 against 277.0 ps at
SS). The constraints of the final stage now count that input from the mean
on the extracted tree, as sign-off does. The hold repair of the global-route
stage met it on the route's estimate with 15 ps in hand, and the tile has no
timing repair after its detailed route. The threshold ECO made one swap, the
one that Release 1.0's made.

``signoff run signoff/lsu_tile.toml`` on this tile, with its views written
again at commit 4faf730, ended "SIGNOFF PASS lsu_tile: 28 passed", its record
check 16 of 16 against run lsu_tile_restitch_b::

                                  Release 1.0     ad2d14b
    setup at SS                   +20.7 ps        +22.9 ps
    hold at SS                    +24.7 ps        +2.2 ps
    hold at FF                    +13.8 ps        +9.4 ps
    port skew at SS               16.5 ps         14.3 ps
    clock slew at TT              23.7 ps         23.8 ps
    static drop (worst rail)      0.39%           0.37%
    workload power at TT          8.58 mW         8.56 mW
    cells placed                  26,402          26,311

The hold at SS is the ``scan_in[2]`` path above, now counted from the mean
on the extracted tree. It passes with 2.2 ps to spare, against 13.8 ps for
Release 1.0's worst hold, and flat timing of the whole array has not read
it yet. No top has been built on this tile.

Run lsu_top_repeat_c3: a top build through the clock stage
----------------------------------------------------------

The first of the two top builds of ``runs/lsu_top_repeat.rst`` went on into
the post-route clock stage (at commit 87ee7fa, whose stage differs from
8516272's in the window and the size checks). The tree stage, on the
insertion table, had put the tiles at -8.2 to +10.3 ps at SS on placement's
estimate. After the detailed route they were all early, by 10.0 to 22.5 ps
in the top's own count on the extracted route::

    tile          0      1      2      3      4      5      6      7
    tree stage  +9.2   -1.1   +0.5   -6.9   -8.2   +1.6   +0.6  +10.3 ps (SS)
    step 0     -10.0  -20.9  -13.4  -17.0  -22.0  -18.1  -22.5  -17.8 ps (SS)
               +17.1   +8.3   +4.4   +1.1   -4.3   -0.5   +6.3  +10.3 ps (FF)
    step 1      -9.8  +12.1  +18.5  +14.9  +10.3  +14.3   +9.2  +13.6 ps (SS)
               +17.2  +25.5  +20.9  +17.6  +12.5  +16.2  +22.7  +26.5 ps (FF)

    step 2     -11.1   -2.0   -2.3   +1.1   -1.4   +2.3   -1.8   +1.6 ps (SS)
               +16.1  +19.4  +13.7  +11.1   +6.3  +11.7  +17.0  +22.0 ps (FF)

The first step put a BUFx4 at the pins of tiles 1 to 7 and routed their 14
nets again around the wires in place, with no violation left. The second
chose a size for each of those buffers on the first step's extracted wires
(BUFx5 for tiles 1, 3, 5 and 7, BUFx8 for tile 2, BUFx4f for tiles 4 and 6),
and its route of the same 14 nets again left no violation. On the new wires
the seven tiles landed within 2.3 ps of the top's mean at SS, as the step
had predicted within 2 ps. Tile 0, at -9.8 ps inside the first step's
window, kept the tree stage's balance buffer, which no size brought nearer,
and the neighbouring routes moved it to -11.1 ps. Every tile is inside the
15 ps design target and the 30 ps bound. At FF the tiles lie 6.3 to 22.0 ps
late, reported only.

``make clock-report`` on the clock stage's database, its netlist written by
the hand-off's script and its last extraction, with the Release 1.0 tile's
netlist and SPEF, read the same in flat timing (offsets from the top's mean
of 675.9 ps at SS and 361.1 ps at FF)::

    tile               0      1      2      3      4      5      6      7
    flat, SS        -11.3   -2.0   -1.4   +1.1   -2.3   +2.3   -2.6   +1.6 ps
    top's count     -11.1   -2.0   -2.3   +1.1   -1.4   +2.3   -1.8   +1.6 ps
    flat, FF        +16.6  +19.9  +14.7  +11.7   +6.6  +12.2  +17.6  +22.4 ps

The top's count with the insertion table stays within 0.9 ps of flat timing
on a rebuilt top. This is the clock stage's database, not a final one: the
routed ECO after it changes no clock net, but the fill and the final
extraction were not run.

The stage left setup at +2.2 ps and hold at +5.4 ps in the flow's timing,
which the routed ECO's first round read again.

The same build then ran the routed ECO, the threshold-flavor ECO and the
final stage (``make top_final`` from the ECO on, with the scripts of commit
d0c04ae, whose ECO equals 3be9028's). The ECO's first round repaired 30
nets for slew and added 21 hold buffers, and the route of the 111 nets with
new or moved pins took 40 minutes beside another build and left no
violation. Its second round read every margin met::

    5_3_top_eco r0    +2.2 / +5.4 ps, 69 pins over a limit
                r1    +8.6 / +6.0 ps, none over, kept
    5_4_top_eco_vt    +8.6 / +6.0 ps, no swap
    6_top_final       +8.6 / +6.0 ps, 28,220 cells

The worst setup paths run from the ``core_rst_n`` port into bank 0's
arbiter (+8.6 ps) and from ``scan_en`` into the ring's configuration
registers (+9.8 ps). The ECO report counts one clock net among the nets that
it touched; the line "wires taken up 0 nets" means that the incremental
global route had already taken up their wires.

``make clock-report`` and ``make flat-timing`` on the final top, with the
Release 1.0 tile's netlist and SPEF, passed (top's mean 675.9 ps at SS and
361.1 ps at FF)::

    tile               0      1      2      3      4      5      6      7
    final, SS       -11.4   -2.0   -1.5   +1.1   -2.3   +2.3   -2.6   +1.6 ps
    final, FF       +16.6  +19.9  +14.7  +11.7   +6.6  +12.2  +17.6  +22.4 ps

The ECO and the final stage moved no tile by more than 0.1 ps from the
clock stage's database. Flat timing passed every mode at SS and FF: at SS
setup +8.4 ps inside the top, +20.7 ps inside a tile and +59.5 ps between
the levels; at FF hold +6.8, +13.9 and +10.9 ps. This is a development top
on the Release 1.0 tile, not a release.
