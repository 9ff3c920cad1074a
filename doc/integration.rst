=============================
Valet-LSU integration notes
=============================

Valet-LSU is delivered as one hard macro, ``lsu_top``, which contains eight
copies of the hardened tile ``lsu_tile`` in a column at its west side and an
always-on strip at its east side. The die is 161.692 x 553.734 um (top
floorplan run), and its signals route up to M7 with the grid up to M9. The
tiles run on the switched rail ``VDD_TILE``, everything else on the always-on
``VDD``, and both share ``VSS``. Ports, registers and their timing are given
in the interface specification, and the design and its budgets in the
specification. These notes collect what the chip must provide and what it
receives.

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
     - the level's final stage (``make tile-final``, ``make top-top_final``)
   * - LEF
     - ``NAME.lef``
     - the abstract step, from the routed database
   * - Liberty at SS, TT and FF
     - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - the abstract step, one session a corner, timed from the functional
       constraints without driving cells and with the level's extracted
       parasitics. The tile's setup and hold arcs are tables over the input
       slew (10 to 320 ps) timed with the tile's own derates, each data input
       carries a 320 ps limit, and its clock pin is taken at the slew that
       the top's tree gives it (60, 38 and 27 ps at SS, TT and FF). The
       top's arcs are ``write_timing_model``'s own, scalar and without the
       top's derates.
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
     - copied from ``constraints/``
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
the north edge), the LEF gives the tile's real wires and vias: those of a
pin's net as part of that pin, the rest as obstructions. The tile keeps M6
over its north band and M5 over its east and west bands free of its own
wires, so every pin can be reached by a via from above.

The SDC files take their port budgets from the mean clock arrival at the
registers, through ``at_mean_arrival`` from the sign-off command's own SDC
procedures, so a tool that reads them needs that file too.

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
       same pins as the level's LEF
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
one broken view each (a LEF without its macro, a Liberty cut short, a SPEF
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

The checks were run at commit 386c0b7, and the comparison with the commands
of commit 11fa53b, on the views and final databases of the tile's run
lsu_tile_restitch_b and the top's run lsu_top_restitch_i. The maps were drawn
from those runs' sign-off results. The sign-off itself was not run again, and
``make handoff-extras`` was run on views already written, not through ``make
signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``lsu_tile``
     - ``lsu_top``
   * - Link
     - (linked in the top)
     - 27,441 instances, 8 of them ``lsu_tile``
   * - Liberty
     - 513 pins at each corner
     - 2,844 pins at each corner
   * - SPEF
     - 26,180 nets, none loaded without parasitics, 477 open outputs
     - 30,727 nets, none loaded without parasitics, 226 open outputs and 10
       nets with only a driver
   * - UPF
     - 1 name found
     - 41 names found
   * - Power-down simulation
     -
     - ``POWERDOWN PASS``
   * - Netlist and SS abstract written twice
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

``tile_iso`` must never fall unless ``tile_rst_n`` is low. Every rise of
``tile_iso`` must be followed by a tile reset before it falls, also when the
rail is not cut. Responses dropped while the tiles are isolated leave their
window slots waiting, so an isolation that ends without a reset stops those
channels for good. ``core_rst_n`` may be asserted while the tiles are off, and
the clamps stay closed through it.

After step 6 each tile fetches its regions from its ring station by itself,
which takes a few ``ring_clk`` cycles, and raises ``in_ready`` when it has
them. The ring keeps the regions and stays readable throughout. While a tile
is isolated its station's STATUS register shows the off bit, and a counter
fetch closes at once with a zero snapshot.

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

All three are synchronous and active low, and each may be asserted alone. A
tile reset or a core reset loses the tokens that the tiles hold. A ring reset
loses the flits in flight and the region settings, which software must write
again.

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

The two clocks are asynchronous to each other. Both enter within 45 um of the
middle of the east edge. The isolation registers and the ``tile_iso``
synchronizers are in no scan chain, so ``tile_iso`` and ``core_rst_n`` must be
held as above for the whole of ``shift``, or the clamps block the tiles'
chains.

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
     - 1,437, 1,437, 1,437 and 1,435 (tile scan stitch run)
   * - 32 to 35
     - the top's ``core_clk`` chains
     - ``core_clk``
     - 629 each (top scan stitch run)
   * - 36
     - the top's ring chain
     - ``ring_clk``
     - 1,169 (top scan stitch run)

Outside ``shift`` a ``scan_out`` bit shows the last flop of its chain, which
may be a data register without reset, so it can be unknown until the chain is
shifted.

Bumps
=====

Each rail has its own bumps on a 50 um pitch over its region, and the IR
analysis takes each bump as source points on its rail's M9 straps under a
16 um pad. The coordinates are in the specification's bump table.

.. list-table::
   :header-rows: 1

   * - Rail
     - Region
     - Bumps (top bumps run)
   * - ``VDD_TILE``
     - over the tile column
     - 22
   * - ``VDD``
     - along the always-on strip and the west margin
     - 22
   * - ``VSS``
     - over the whole die
     - 33

The static IR drop inside the macro is held to 2.4% of the supply at the peak
workload's power (0.6% in the tile and 1.8% in the top's grid), which is 3% at
1.25 times that power. The chip's own grid and package come on top of this.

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
