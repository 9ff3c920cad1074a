Power-down simulation on the hand-off netlists
==============================================

``make powerdown-sim`` ran Icarus on the hand-off netlists of run
lsu_top_closure_c (commit d7343a0) and of the tile of run
lsu_tile_restitch_b, with the SIM_TILE_NETLIST and SIM_TOP_NETLIST of
``build/handoff``, seed 1. The tile's 26,402 cells sit on ``vdd_tile``,
which the bench drops to X while the rail is off. Every register starts at X
and each reset is held for 40 cycles. ``make handoff-extras`` copies the log
into the top's hand-off folder as ``powerdown_sim.log``.

The bench checks every top output and all 1,185 ring-side registers for X
in every cycle, and checks each released value against the reference model.

.. list-table::
   :header-rows: 1

   * - Phase
     - What the log shows
   * - Before the power-down
     - 246 values released
   * - ``VDD_TILE`` off
     - cycle 731, with 3 responses held at the bank ports until cycle 1011.
       Tile 0's STATUS reads 0003 (done, off)
   * - ``VDD_TILE`` on
     - cycle 852, ``tile_rst_n`` released at cycle 892. Tiles 0 and 1 read
       0001 (done, not off, no error)
   * - After the rail returned
     - 1,047 tokens accepted, 1,047 requests, 1,298 values released, 4 stale
       responses dropped as the specification requires
   * - Result
     - ``POWERDOWN PASS``, no X on any watched output or register

The run took 429 s to simulate and 45 s to compile.
