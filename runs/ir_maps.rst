Static IR-drop maps of both levels
==================================

The hand-off carries a static drop map of every rail of both levels. ``make
ir-maps`` draws them from each level's sign-off results (the ir check's
voltage table and log, the power total of its report, its DEF, and the
sources in its configuration), full size into ``build/handoff/ir_maps`` and
small into a folder of choice. The small maps here are those that the
hand-off step of the release run at 0dbccc7 (``make signoff`` in a fresh
clone, ``runs/release_1_0.rst``) drew into ``build/handoff_checks/ir_maps/small``,
copied unchanged. The results are those of that run's two sign-off runs,
both SIGNOFF PASS. The tile is the same as run lsu_tile_restitch_b.

Basis
-----

The ir check solves each net at 0.70 V, the supply of its typical corner, with
the power of the workload run (test=workload,seed=1, mode func, TT): 8.58 mW
for the tile and 79.00 mW for the top, of which 68.6 mW is the eight tiles.
The maps give the drop in mV and in percent of 0.63 V, the specification's
supply at SS. A drop solved at 0.70 V and read against 0.63 V is the more
pessimistic figure, because the currents fall with the supply, so the table
gives both.

Worst drop per rail and level
-----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Worst drop
     - Of 0.70 V (sign-off)
     - Of 0.63 V
     - Share
     - Worst point (um)
   * - ``lsu_tile``
     - ``VDD``
     - 2.58 mV
     - 0.37%
     - 0.41%
     - 0.6%
     - ``input2736`` (122.877, 26.730)
   * - ``lsu_tile``
     - ``VSS``
     - 2.71 mV
     - 0.39%
     - 0.43%
     - 0.6%
     - ``input2736`` (122.877, 26.460)
   * - ``lsu_top``
     - ``VDD_TILE``
     - 9.46 mV
     - 1.35%
     - 1.50%
     - 1.8%
     - ``u_tile_6`` (65.862, 447.009)
   * - ``lsu_top``
     - ``VDD``
     - 5.14 mV
     - 0.73%
     - 0.82%
     - 1.8%
     - ``hold10502`` (160.893, 300.510)
   * - ``lsu_top``
     - ``VSS``
     - 9.63 mV
     - 1.38%
     - 1.53%
     - 1.8%
     - ``hold11779`` (160.893, 238.140)

Every level stays within its share on either basis.

Rails across both levels
------------------------

The drops of the tile and the top add on ``VDD_TILE`` and ``VSS``. The
sign-off result states no figure at 1.25 times the workload power, so that
scaling is the one of ``make check-targets`` (``scripts/targets/ir_share.py``,
in the release run). Its figures are of
0.70 V, and the last column takes the same sum against 0.63 V.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile + top at workload power
     - At 1.25 times (check-targets)
     - At 1.25 times, of 0.63 V
     - Limit
   * - ``VDD_TILE``
     - 2.58 + 9.46 = 12.04 mV
     - 2.15%
     - 2.39%
     - 3%
   * - ``VSS``
     - 2.71 + 9.63 = 12.34 mV
     - 2.20%
     - 2.45%
     - 3%
   * - ``VDD``
     - 5.14 mV (top only)
     - 0.92%
     - 1.02%
     - 3%

Every rail passes, with at least 0.5 points to spare on the pessimistic basis.

The maps
--------

.. image:: ir_lsu_tile_VDD.png
.. image:: ir_lsu_tile_VSS.png

In the tile both nets are fed over their twelve M6 pin straps, which the
maps draw as lines. The drop is highest at the east edge, where the input
buffers of the response port and the hold buffers ahead of them sit between
two straps (``input2736`` buffers ``rsp_data[59]``).

.. image:: ir_lsu_top_VDD_TILE.png
.. image:: ir_lsu_top_VDD.png
.. image:: ir_lsu_top_VSS.png

At the top the solver reports one node per tile on ``VDD_TILE``, so that map
marks eight points (9.46 mV at most). The drop
inside a tile is the tile's own map, and the two add. ``VDD`` and ``VSS``
have nodes only in the always-on rows, so the tiles are grey on those maps.
Both peak at the east edge of the strip near the die's middle, where the bank
ports, their skids and the arbiters sit. The nearest ``VSS`` bumps there are
at x = 113.572 um, 47 um west of the worst point, and the nearest ``VDD``
bumps at x = 145.732 um.

What was not done
-----------------

The maps show the drop as the sign-off solved it and add nothing to its
check. No map was drawn at 1.25 times the power, since a static solution
scales linearly and the colour scales would only be relabelled. The drop at
the SS corner itself, with SS power, was not solved.

``make ir-maps-fault`` shows the maps failing on a voltage table without its
``Voltage`` column (``tests/cases/ir_no_voltage_column``). A missing file
fails the same way.
