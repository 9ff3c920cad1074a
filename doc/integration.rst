=============================
Valet-LSU integration notes
=============================

Valet-LSU is delivered as one hard macro, ``lsu_top``, which contains eight
copies of the hardened tile ``lsu_tile`` in a column at its west side and an
always-on strip at its east side. The tiles run on the switched rail
``VDD_TILE``, everything else on the always-on ``VDD``, and both share
``VSS``. Ports, registers and their timing are given in the interface
specification, and the design and its budgets in the specification. These
notes collect what the chip must provide and what it receives. The
hand-off is built by the release run of Release 1.0, ``make signoff`` in a
fresh clone at commit 0dbccc7, whose tile is the same as that of run
lsu_tile_restitch_b. Figures without a run name come from that release
run. Figures that name run lsu_top_restitch_i come
from an earlier layout of the top, on the same floorplan, and were not
measured again.

Hand-off views
==============

The views are built from a checkout with the installed tools into
``build/``, which is never committed. ``make handoff`` writes each level's
views from its final database into ``build/handoff/lsu_tile`` and
``build/handoff/lsu_top``, adds the IR maps and the power-down simulation
log, reads the views back and writes a manifest of each folder. ``make
signoff`` rebuilds both levels first.

.. list-table::
   :header-rows: 1

   * - View
     - Files in each level's folder
     - Written by
   * - GDS (the top's with the tile's GDS merged in)
     - ``NAME.gds``
     - the level's final stage (``make tile-final``, ``make top-top_final``).
       Each of the level's pins is drawn on its metal's drawing datatype
       (0) as well as on the pin datatype (251), so the whole pin shape of
       the LEF is metal in the GDS
   * - LEF
     - ``NAME.lef``
     - the abstract step, from the routed database
   * - Liberty at SS, TT and FF
     - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - the abstract step, one session a corner, timed from the functional
       constraints without driving cells and with the level's extracted
       parasitics. Each level's setup and hold arcs are tables over the
       input slew (10 to 320 ps) timed with the level's own derates, and
       each data input carries a 320 ps limit. The tile's clock pin is taken
       at the slew that the top's tree gives it (60, 38 and 27 ps at SS, TT
       and FF), the top's clock ports at 77, 50 and 35 ps (see Liberty views
       below)
   * - Netlist, without fill and taps
     - ``NAME.v``
     - ``flow/scripts/netlist.tcl``
   * - SPEF, from the final stage's extraction
     - ``NAME.spef``
     - the level's final stage
   * - SDC of every mode
     - ``lsu_tile_func.sdc``, ``lsu_tile_shift.sdc``; ``lsu_top_func.sdc``,
       ``lsu_top_tiles_off.sdc``, ``lsu_top_shift.sdc`` and
       ``lsu_top_common.sdc``, with ``sdc.tcl``
     - copied from ``constraints/``, with ``sdc.tcl`` from the sign-off
       installation
   * - UPF (IEEE 1801-2013)
     - ``NAME.upf``
     - copied from ``upf/``
   * - Static IR maps, full size
     - ``ir_lsu_tile_VDD.png`` and ``ir_lsu_tile_VSS.png``, the tile's rails
       as the tile sees them; ``ir_lsu_top_VDD.png``,
       ``ir_lsu_top_VDD_TILE.png`` and ``ir_lsu_top_VSS.png``
     - ``make ir-maps``, from the ir check of ``signoff run
       signoff/NAME.toml`` with the bumps from ``make top-bumps``
   * - Power-down simulation (top only)
     - ``powerdown_sim.log``
     - ``make powerdown-sim`` on the two hand-off netlists. Only a log that
       reports ``POWERDOWN PASS`` is copied.
   * - Manifest
     - ``manifest.txt``, with the SHA-256, the size in bytes and the name of
       every other file
     - ``scripts/handoff/manifest.py``, which fails when a view of this
       table is missing or empty

The folder can be checked on arrival with ``awk '!/^#/ {print $1 "  " $3}'
manifest.txt | sha256sum -c``. The maps name the run that they come from when
``IR_TILE_RUN`` and ``IR_TOP_RUN`` are given, as ``make signoff`` does.
``make powerdown-sim`` alone runs on the synthesized netlists, and the
hand-off gives it its own netlists instead.

The tile's LEF covers each routing layer that the tile uses with one
obstruction, except in a band along each edge that carries pins, as deep as
the margin between the die and the core (0.54 um). In that band, on the pin
layer and the layer above (M4 to M7 on the east and west edges, M5 and M6 on
the north edge), the LEF gives the tile's real wires and vias, the detailed router's
patches included: those of a pin's net as part of that pin, the rest as
obstructions. The tile keeps M6
over its north band and M5 over its east and west bands free of its own
wires, so every pin can be reached by a via from above.

The SDC files take their port budgets from the mean clock arrival at the
registers, through ``at_mean_arrival`` from the sign-off command's own SDC
procedures, so a tool that reads them needs that file too.

Liberty views
-------------

``write_timing_model`` times a level without its derates and writes every
setup and hold check as one value at zero input slew, while the level above
derates only its delay arcs. The abstract step therefore times each check
again with the level's own derates (5% on cells and nets at both levels) at
input slews of 10, 40, 100, 200 and 320 ps, and writes it as a table over
the constrained pin's transition. The library's comment names the derates
that were applied. A check belongs to the clock of its related pin. In the
top, 1,434 inputs have checks on ``core_clk`` and 34 on ``ring_clk``, and
``tile_iso`` has a setup check on each clock, one for each of its two
synchronizers, and no hold check.

The clock arcs (insertion delay and clock to output) stay scalars at one
clock slew. The top's clock ports are taken at the slew that the BUFx4
driver of the top's sign-off constraints gives on the ``core_clk`` port, 77,
50 and 35 ps at SS, TT and FF, so the views hold for the conditions in which
the top was signed off, and the chip's tree should drive both ports near
that slew. ``ring_clk`` gets the same figure, although that driver gives
35 ps on its lighter port at SS, so the ring's arcs are a few ps late.

The top's views in the Release 1.0 hand-off still carry the scalar checks,
taken at a clock slew of 0 ps. The table compares them at SS with the views
written again from the release run's final databases with the scripts of
commit 30d4493.

.. list-table::
   :header-rows: 1

   * - Arc at SS (ps)
     - Release 1.0
     - Input slew 10 ps
     - Input slew 320 ps
   * - ``bank_rsp_data[0]`` setup, rising
     - -449.4
     - -431.9
     - -398.9
   * - ``bank_rsp_data[0]`` hold, rising
     - 494.9
     - 559.4
     - 529.7
   * - ``in_data[0]`` (into tile 0) setup, rising
     - -378.2
     - -374.2
     - -341.2
   * - ``in_data[0]`` hold, rising
     - 477.5
     - 521.9
     - 492.1
   * - ``ring_in[0]`` setup on ``ring_clk``, rising
     - -141.3
     - -137.1
     - -104.0
   * - ``ring_in[0]`` hold on ``ring_clk``, rising
     - 236.6
     - 288.6
     - 258.7
   * - ``tile_iso`` setup on ``core_clk``, rising
     - -539.8
     - -524.5
     - -464.9
   * - ``tile_iso`` setup on ``ring_clk``, rising
     - -231.3
     - -231.8
     - -172.1
   * - ``core_clk`` max_clock_tree_path, rising
     - 369.9
     - 392.9
     -
   * - ``bank_rsp_ready[3]`` clock to output at 1.44 fF, rising
     - 789.5
     - 816.2
     -

Over every check at SS and 10 ps, hold rose by 38.9 to 69.0 ps and setup
moved by -1.2 to +39.8 ps. Hold rose by 22.8 to 45.2 ps at TT and by 14.0
to 31.9 ps at FF. Written with the derates alone (clock ports at 0 ps),
``bank_rsp_data[0]`` gives -406.4 ps setup and 531.3 ps hold at SS, so the
clock slew takes 25.5 ps off its setup and adds 28.1 ps to its hold.

Checking the hand-off
---------------------

``make handoff-extras`` adds the maps, the log and the manifests to the
folders as they stand, and reads every view back with the installed tools.
It rebuilds no view, and the maps need both levels' sign-off results in
``build/signoff``. In ``make signoff`` it is the step after the simulations
and after both sign-off runs, whose IR results it draws.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - Link
     - the top's netlist links as ``lsu_top`` in OpenROAD against the kit,
       the tile's LEF and the tile's SS Liberty, every instance has a LEF
       master and a Liberty cell, and eight of them are ``lsu_tile`` blocks
   * - Liberty
     - each level's Liberty at SS, TT and FF parses in OpenSTA, holds the
       library ``NAME_ss`` (and so on) with the cell ``NAME``, and has the
       same pins as the level's LEF. Every setup and hold constraint is a
       ``check_slew`` table over the input slew, and the library's comment
       names the derates of the level's functional constraints
   * - SPEF
     - each level's SPEF reads without a warning in OpenSTA on the level's
       netlist, and every net with a load is annotated
       (``report_parasitic_annotation``). The clock tree's dummy loads have
       open outputs, and some nets have only a driver. Neither has a wire,
       so neither is counted.
   * - UPF
     - every object that the level's UPF names is in its netlist, by the
       check of ``make upf-check``

Each check writes its log into ``build/handoff_checks/read_back``. ``make
handoff-selftest`` gives every check, the manifest and the comparison below
one broken view each (a LEF without its macro, a Liberty cut short, the
top's SS Liberty with its check tables turned back into scalars, a SPEF
cut after 13,000 of its 26,180 nets, a UPF that names a missing register,
a missing SDC, an empty UPF, a netlist with one line changed) and passes
only when each of them fails.

``make handoff-repeat`` writes the netlist and the SS abstract of each level
twice from its final database, with the same commands as the hand-off,
into ``build/handoff_repeat``, and fails on any difference. The SPEF that the
abstract writes carries the time of its writing in its ``*DATE`` line, which
is left out of the comparison. The Liberty and LEF carry no date. The GDS
and the SPEF of the hand-off come from the final stage, which the comparison
does not run again.

``make handoff-extras`` ran inside the release run at 0dbccc7, with the
maps drawn from that run's sign-off results. The comparison of views
written twice is not part of ``make signoff``. It ran with the commands of
commit 11fa53b on the tile's run and on run lsu_top_restitch_i of the top,
and was not run again on later layouts.

.. list-table::
   :header-rows: 1

   * - Check
     - ``lsu_tile``
     - ``lsu_top``
   * - Link
     - (linked in the top)
     - 28,145 instances, 8 of them ``lsu_tile``
   * - Liberty
     - 513 pins at each corner
     - 2,844 pins at each corner
   * - SPEF
     - 26,180 nets, none loaded without parasitics, 477 open outputs
     - 31,429 nets, none loaded without parasitics, 228 open outputs and 10
       nets with only a driver
   * - UPF
     - 1 name found
     - 41 names found
   * - Power-down simulation
     -
     - ``POWERDOWN PASS``
   * - Netlist and SS abstract written twice (lsu_top_restitch_i)
     - the same
     - the same

On two threads, ``make handoff-extras`` took 7.8 minutes from empty folders:
47 s for the read-back checks, 25 s for the five maps, 6.6 minutes for the
power-down simulation and 1 s for the manifests. Run again on the same views
it took 35 s, because the maps and the simulation log were up to date. In
``make signoff`` it takes the log of the simulation step. ``make
handoff-selftest`` took 23 s. ``make handoff-repeat`` took 12.5 minutes, of
which 10 were the tile's two abstracts with their slew tables, so ``make
signoff`` does not run it.

With the scripts of commit 30d4493, on the release run's final databases
and two threads, the abstract step took 40 to 53 s a corner for the tile and
111 to 122 s for the top. The Liberty check then read 936 check tables at
each corner of the tile and 5,876 of the top, and ``make handoff-repeat``
found both levels the same in 6.0 minutes. The release run's views of the
Release 1.0 hand-off fail the Liberty check, the tile's for want of the
comment and the top's for its scalars.

Outline and pins
================

Both levels have their core 0.54 um inside the die on every side, and no
cell is placed in that margin.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Routing
     - Supply pins
   * - ``lsu_tile``
     - 123.66 x 61.83 (run lsu_tile_restitch_b)
     - signals M2 to M6, clock M4 to M6
     - ``VDD`` and ``VSS``, its M6 straps
   * - ``lsu_top``
     - 161.692 x 555.654 (run lsu_top_sample_reset_c)
     - signals M2 to M7, clock M4 to M7, grid to M9
     - ``VDD``, ``VDD_TILE`` and ``VSS``, its M9 straps (1.6 um wide, 8 um
       pitch)

Tile ``t`` sits at x = 4.032 um, y = 8.064 + 67.968 t um, in R0, so the
channels between tiles are 6.138 um. The pin counts and the reasons for
these positions are in the specification (Floorplan).

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Ports
     - Span (um)
     - Layers
   * - ``lsu_tile``
     - west
     - ``in_valid``, ``in_ready``, ``in_data``
     - y 1.0 to 60.83
     - M4 and M6 alternating
   * - ``lsu_tile``
     - east
     - from south to north: out channels 0 and 1, ``rsp_*``, ``req_*``, out
       channels 2 and 3
     - y 1.0 to 60.83
     - M4 and M6 alternating
   * - ``lsu_tile``
     - north
     - ``stat_*``, ``cfg_*``, ``rst_n``, ``scan_*``, ``core_clk``
     - x 100.58 to 122.66, on a 0.192 um pitch
     - M5
   * - ``lsu_top``
     - west
     - tile ``t``'s ``in_valid``, ``in_ready``, ``in_data``
     - beside tile ``t``, y 8.064 + 67.968 t to 69.894 + 67.968 t
     - M4 and M6
   * - ``lsu_top``
     - east
     - tile ``t``'s ``out_valid``, ``out_ready``, ``out_data``
     - beside tile ``t``, as on the west edge
     - M4 and M6
   * - ``lsu_top``
     - east
     - ``bank_req_*``, ``bank_rsp_*``, ``core_clk``, ``ring_clk``
     - y 231.867 to 321.867, within 45 um of the middle
     - M4 and M6
   * - ``lsu_top``
     - south
     - ``ring_in``, ``core_rst_n``, ``ring_rst_n``, ``tile_rst_n``,
       ``tile_iso``
     - x 128.692 to 160.692, over the strip
     - M5
   * - ``lsu_top``
     - north
     - ``ring_out``, ``scan_en``, ``scan_in``, ``scan_out``
     - x 128.692 to 160.692, over the strip
     - M5

The top's LEF is written by the same abstract step as the tile's (see
Hand-off views), so it covers every layer it uses with one obstruction
except in a band along each pinned edge, where it shows its real wires,
the detailed router's patches included.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``ring_clk``
     - Held by the chip
   * - ``func``
     - 1.25 ns
     - 10 ns
     - ``scan_en`` 0
   * - ``tiles_off``
     - 1.25 ns
     - 10 ns
     - ``scan_en`` 0, ``tile_iso`` 1 (isolation registers set)
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` 1, ``tile_iso`` 0, ``core_rst_n`` 1

The two clocks are asynchronous to each other and enter on the east edge
within 45 um of the middle. Inside the macro the ``core_clk`` tree runs north
and south along the strip, and each tile's clock pin is driven earlier than
the top's registers by the tile's insertion delay, so that the registers of
both levels see one mean arrival. The isolation registers and the
``tile_iso`` synchronizers are in no scan chain, so ``tile_iso`` and
``core_rst_n`` must be held as above for the whole of ``shift``, or the
clamps block the tiles' chains.

The insertion delays below were measured by ``make clock-report`` and the
top's sign-off on the final netlists and extracted parasitics of the
release run. The port budgets count from the mean arrival at the
top's registers, so the chip's tree should reach the ``core_clk`` pin that
much earlier than the neighbours' registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` pin to the top's registers
     - Tiles' registers against the top's mean
     - Skew at the port registers (62.5 ps allowed)
   * - SS
     - 675.9 to 720.5 ps, mean 695.8 ps
     - -27.0 to -3.5 ps (30 ps allowed)
     - 24.7 ps
   * - TT
     - mean 490.7 ps
     - not recorded
     - 20.3 ps
   * - FF
     - 360.9 to 391.6 ps, mean 373.5 ps
     - -10.0 to +20.7 ps, reported only
     - 18.0 ps

The clock slew is 33.1 ps at TT against 60 ps allowed. The
insertion of ``ring_clk`` is not recorded.

Port budgets
============

Every budget is set against the clock pin of the top's register whose
arrival lies nearest the mean over all the top's registers at each corner
(``at_mean_arrival`` in ``sdc.tcl``). The tiles' registers are inside macros
and do not count. An input with a budget of 500 ps must therefore reach its
port 500 ps after the edge reaches that register, and must hold until the
edge reaches it (every minimum delay is 0). An output with 560 ps gives the
outside 560 ps before the next edge. At SS in the release run the mean
lies 695.8 ps after the ``core_clk`` pin, so a token input is due about
1,196 ps after the edge at the pin. Before the clock tree is built the
reference is the ideal edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``tiles_off``
     - ``shift``
   * - ``in_valid``, ``in_data``, ``out_ready``
     - ``core_clk``
     - input 500 ps
     - input 500 ps
     - input 500 ps
   * - ``in_ready``, ``out_valid``, ``out_data``
     - ``core_clk``
     - output 560 ps
     - output 560 ps
     - output 560 ps
   * - ``bank_req_ready``, ``bank_rsp_valid``, ``bank_rsp_data``,
       ``bank_rsp_tag``
     - ``core_clk``
     - input 680 ps
     - input 680 ps
     - input 680 ps
   * - ``bank_req_valid``, ``bank_req_addr``, ``bank_req_tag``,
       ``bank_rsp_ready``
     - ``core_clk``
     - output 680 ps
     - output 680 ps
     - output 680 ps
   * - ``core_rst_n``, ``tile_rst_n``
     - ``core_clk``
     - input 500 ps
     - input 500 ps
     - input 500 ps
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - ``core_clk``
     - 125 ps each way
     - 125 ps each way
     - 1,000 ps each way
   * - ``ring_in``, ``ring_rst_n``, ``scan_in[36]``; ``ring_out``,
       ``scan_out[36]``
     - ``ring_clk``
     - 4,000 ps each way
     - 4,000 ps each way
     - 4,000 ps each way
   * - ``tile_iso``
     - none
     - at most 1,250 ps to the first stages of its two synchronizers
     - the same
     - the same
   * - ``scan_en``
     - none
     - held at 0
     - held at 0
     - held at 1

The scan budget is a tenth of the ``core_clk`` period, and the other budgets
keep their values in ``shift``. The constraints drive every input from a
BUFx2 and the clocks from a BUFx4, and load the token, ring and scan outputs
with 4 fF and the bank outputs with 8 fF. Setup uncertainty is 30 ps and hold
uncertainty 8 ps, with 5% derates on cells and nets. Paths between
``core_clk`` and ``ring_clk`` are bounded to 1,250 ps without clock latency,
and their hold checks are false. The tile's own budgets, which the top
meets for its tiles, are in the specification (Tile budgets).

Supplies and bumps
==================

.. list-table::
   :header-rows: 1

   * - Rail
     - Power domain
     - Supplies
     - Its M9 straps lie over
   * - ``VDD``
     - ``PD_TOP``, always on
     - every cell of the top: crossbar, clamps, ring
     - the west margin and the strip
   * - ``VDD_TILE``
     - ``PD_TILE``, switched by the board regulator
     - the eight tiles, through their own ``VDD`` pins
     - the tile column
   * - ``VSS``
     - both
     - everything
     - the tile column and the strip

The macro holds no power switch. Each rail has its own bumps on a 50 um
pitch over its region, and the ``VDD_TILE`` and ``VDD`` rows are half a
pitch off the ``VSS`` rows, so no two pads meet. The IR analysis takes each
bump as source points every 4 um along the rail's M9 straps under a 16 um
pad, as the top's bump script writes them into the top's sign-off
configuration (``make top-bumps``). The coordinates are in the
specification's bump table.

.. list-table::
   :header-rows: 1

   * - Rail
     - Region
     - Bumps
   * - ``VDD_TILE``
     - over the tile column
     - 22
   * - ``VDD``
     - along the always-on strip and the west margin
     - 22
   * - ``VSS``
     - over the whole die
     - 33

The static IR drop inside the macro is held to 2.4% of the supply at the
peak workload's power (0.6% in the tile and 1.8% in the top's grid), which is
3% at 1.25 times that power. The chip's own grid and package come on top of
this. The sign-off solves each rail at 0.70 V, the typical supply, with the
power of the workload run (8.58 mW a tile, 79.00 mW the top with its tiles).

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile
     - Top
     - Both at 1.25 times, of 0.70 V
     - Both at 1.25 times, of 0.63 V
   * - ``VDD_TILE``
     - 0.37% (2.58 mV)
     - 1.35% (9.46 mV)
     - 2.15%
     - 2.39%
   * - ``VSS``
     - 0.39% (2.71 mV)
     - 1.38% (9.63 mV)
     - 2.20%
     - 2.45%
   * - ``VDD``
     -
     - 0.73% (5.14 mV)
     - 0.92%
     - 1.02%

The sums at 1.25 times come from ``make check-targets`` on those sign-off
results, against 3%. The maps of every rail are in the hand-off.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Rule
   * - ``core_rst_n``
     - ``core_clk``
     - 32 cycles
     - asserted together with the cache banks, so no response is outstanding
       after it
   * - ``tile_rst_n``
     - ``core_clk``
     - 32 cycles
     - rises at least 8 cycles after ``tile_iso`` fell
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 cycles
     - clears the regions to 0 in the ring and in every tile

All three are synchronous and active low, so both clocks must run while any
of them is asserted, and each may be asserted alone. A tile reset or a core
reset loses the tokens that the tiles hold. A ring reset loses the flits in
flight and the region settings, which software must write again. While
``core_rst_n`` is low every isolation register is held closed, and the tiles
are reset with it.

Register ring
=============

The ring host reaches nine stations on ``ring_clk``: station 0 is the top's
own (ID, STATUS, SCRATCH), and station ``t+1`` holds tile ``t``'s four
region registers, its counter fetch and the counter snapshot. A register is
named by its station in flit bits [28:25] and its number in bits [24:16].
The flit format and the register map are given in the interface
specification (Register ring).

Neighbours
==========

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Assumption
   * - Adjacent arrays, token inputs
     - ``in_valid`` and ``in_data`` arrive at most 0.50 ns after the clock
       edge, and a sender holds them until the transfer and never waits for
       ``in_ready`` before raising ``in_valid``.
   * - Adjacent arrays, token outputs
     - ``out_ready`` comes straight from a register of the consumer and
       arrives at most 0.50 ns after the clock edge, because the tile's out
       skid uses it in the same cycle. The macro's ``in_ready`` leaves the
       tile's skid register in the same way, so the sender must use it
       without a flop. ``in_ready``, ``out_valid`` and ``out_data`` may use
       0.56 ns outside the macro.
   * - Adjacent arrays, power-down
     - Tokens that a tile had accepted before a power-down, a tile reset or a
       core reset are lost and must be sent again. Tokens still held at the
       west ports wait there, since ``in_ready`` reads 0.
   * - Cache banks
     - A bank returns the 11-bit tag unchanged, answers every request it took
       exactly once and in any order, and is reset with ``core_rst_n``. Bank
       ports have 0.68 ns each way.
   * - Ring host
     - Drives ``ring_in`` and samples ``ring_out`` on ``ring_clk`` with 4 ns
       each way. There is no back-pressure, and a flit returns 9 cycles
       after it entered.

Power sequence
==============

``core_clk`` and ``ring_clk`` keep running through the whole sequence. The
chip drives ``tile_iso``, ``tile_rst_n`` and the regulator of ``VDD_TILE`` as
follows.

.. list-table::
   :header-rows: 1

   * - Step
     - The chip does
     - Rule
   * - 1
     - raises ``tile_iso``
     - at any time, asynchronously
   * - 2
     - cuts ``VDD_TILE``
     - at least 8 ``core_clk`` cycles after step 1
   * - 3
     - restores ``VDD_TILE`` and waits until it is stable
     -
   * - 4
     - asserts ``tile_rst_n``
     - before step 5
   * - 5
     - lowers ``tile_iso``
     - only while ``tile_rst_n`` is low
   * - 6
     - releases ``tile_rst_n``
     - at least 32 ``core_clk`` cycles after step 4 and at least 8 cycles
       after step 5

Isolation therefore closes before the rail drops and opens only inside a
tile reset. The clamps close within 4 ``core_clk`` cycles of step 1 and open
within 4 cycles of step 5, onto outputs that the reset holds at their reset
values. ``tile_iso`` must never fall unless ``tile_rst_n`` is low. Every rise
of ``tile_iso`` must be followed by a tile reset before it falls, also when
the rail is not cut. Responses dropped while the tiles are isolated leave
their window slots waiting, so an isolation that ends without a reset stops
those channels for good. ``core_rst_n`` may be asserted while the tiles are
off, and the clamps stay closed through it.

After step 6 each tile fetches its regions from its ring station by itself
and raises ``in_ready`` when it has them, a few ``ring_clk`` cycles later
(the cycle counts are in the specification, Power-down and power-up). The
ring keeps the regions and stays readable throughout. While a tile is
isolated its station's STATUS register shows the off bit, and a counter
fetch closes at once with a zero snapshot.

Scan chains
===========

Every chain has its own pair of ports. ASAP7's scan flop (SDFHx1) has only an
inverting output, so the data invert at every flop along a chain, and the
pattern generator must allow for it.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chain
     - Clock
     - Flops
   * - ``4t+k`` (t = 0 to 7, k = 0 to 3)
     - chain ``k`` of tile ``t``
     - ``core_clk``
     - 5,746 in the four chains, split as the stitch along the clock leaves
       left them
   * - 32 to 35
     - the top's ``core_clk`` chains
     - ``core_clk``
     - 629 each (run lsu_top_first_pass)
   * - 36
     - the top's ring chain
     - ``ring_clk``
     - 1,169 (run lsu_top_first_pass)

Each level's stitch report in its build folder gives every chain's length and
its first and last flop. Outside ``shift`` a ``scan_out`` bit shows the last
flop of its chain, which may be a data register without reset, so it can be
unknown until the chain is shifted.

Known limits and open items
===========================

Both levels are signed off by the command in the release run at 0dbccc7,
and flat timing across them passes in every mode at SS and FF there.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Flat hold at FF inside the top
     - +7.0 ps, on the scan path from ``rsp_data[264]`` into bank 2's arbiter, and no less at any input. The chip must hold the top's inputs to the budgets
       given above
     - release run at 0dbccc7
   * - Clock offset between the levels at FF
     - -10.0 to +20.7 ps, reported but not bounded. The crossings at FF are
       held by flat timing
     - release run at 0dbccc7
   * - Clock offset between the levels at SS
     - -27.0 to -3.5 ps on the hand-off's build, within 30 ps, but not held by
       the flow from one route to the next (-38.9 ps at 69b41bb). The tiles
       are balanced at the tree stage only
     - release runs at 0dbccc7 and 69b41bb
   * - Hold at the scan-enable pins
     - +74.0 ps at SS and +61.6 ps at FF in the flat top. The tile alone
       misses it by 32.6 ps at SS and 24.8 ps at FF with ``scan_en`` at its
       port at the mean clock arrival, so a tile placed elsewhere needs at
       least that much delay ahead of its ``scan_en`` port
     - ``make scan-enable-timing`` at bf5f674 on the release build
   * - IR drop at the SS corner
     - not solved. The figures above are solved at 0.70 V and read against
       0.70 V and 0.63 V
     - release run at 0dbccc7
   * - Loads and writes by other agents
     - a load that joins a pending fetch can return a value older than its
       own arrival, so the accelerator orders such writes above this array
     -
   * - Isolation without a tile reset
     - an illegal sequence. The channels whose responses were dropped stop
       for good
     -

Release 1.0
===========

Release 1.0 is commit 0dbccc7. Its release run, ``make signoff`` in a fresh
clone with an empty ``build/``, passed all 18 steps, and these notes give
its figures where no other run is named. ``signoff run --release`` ended
SIGNOFF PASS on the tile (28 passed) and on the top (30 passed) of that
build. The steps, the
two failed release runs before it and their causes are in the release
record in ``runs/``.
