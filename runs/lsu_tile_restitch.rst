Scan chains stitched again along the clock tree's leaves
========================================================

The tile routed at 59.9% against 58%, and most of its growth was hold buffers
on scan links. A trial on a side branch (last commit 0b2c548, rebased on
ac0e201) stitched the chains again after the tree; the flow takes it from
commit e05b80c on (``flow/scripts/scan_restitch.tcl``, sourced by the tree
stage), and the tile of run lsu_tile_restitch_b, built from that commit,
routes clean at 57.9% and passes its whole sign-off run.

Cause
-----

In the routed tile of commit f47a4b6, 4,733 of 5,567 hold buffers sit between
a QN and an SI. Links whose two flops hang on one leaf buffer (1,377 of
5,742) carry none; links between leaves carry all of them. With ideal clocks
every link passes hold at FF by at least 21.2 ps (SDFHx1 at FF: clock to QN
35 to 46 ps, SI hold 4 to 11 ps), so the cell is not the cause. Propagated
clocks, with the 5% derate on the part of the tree two flops do not share,
cost a link between leaves 15.5 ps at the median and up to 53 ps.

Method
------

After the tree and before repair, the chains are stitched again: the tree is
walked depth first from the scan pins, each leaf's flops are taken by nearest
neighbour, and the walk is cut into four chains that end on a register with a
synchronous reset, as before. The global-route stage also repairs setup and
hold once more after its second route. With the allowance cut from 18% to 13%
(die 123.66 x 61.83 um), on 4 threads:

=============================  ====================  ====================
Figure                         stitch by location    stitched along leaves
=============================  ====================  ====================
Hold buffers after the tree    4,293                 732
Cells after the tree           29,862 (58.7%)        26,252 (57.7%)
WNS / hold after the tree      +10.7 / +9.9 ps       -3.3 / +11.6 ps
Cells at global route          31,155 (59.9%)        26,402 (57.86%)
WNS / hold at global route     +1.8 / +11.5 ps       +8.9 / +14.2 ps
=============================  ====================  ====================

The flop-to-flop link length grew from 7.8 to 21.8 mm. Scan shift simulation
passed on the trial's global-route database with its chain report.

The trial's detailed route, on the whole-margin M5 bands of the time,
stalled at 36 violations (21 shorts on M5, 12 spacing and 3 shorts on M6) and
was stopped in its 28th iteration.

Run lsu_tile_restitch_b (commit e05b80c)
----------------------------------------

The same global-route database, routed on the present pin bands (M5 open only
from the die edge to one pitch past the pins on the east and west edges), on
8 threads:

=============================  ==========================================
Detailed route                 violations 10,316, 1,486, 1,012, 26, 1, 1, 0
                               (7 iterations, 48.6 min, peak 11.5 GB)
Final stage, extracted         setup +18.5 ps, hold +13.8 ps
Cells (taps and fill aside)    26,402, 69 SLVT (0.3%)
Utilization                    57.9% (4,309 um2 of cells and taps in
                               7,447 um2 of core)
=============================  ==========================================

Sign-off of the first route failed one check, electrical: one register
(``free_data[50]``, SDFHx4, QN with 32 loads) drove its net 4.4 ps over the
320 ps slew limit at SS, on 9 pins. The detailed-route stage has no repair of
its own. A new stage after it (``5_3_eco``, ``flow/scripts/eco_vt.tcl``)
extracts the route, gives each driver of a net within 3% of a slew or load
limit the next faster threshold flavor of the same cell, and writes the
database in a second session, since extraction drops the router's patches.
It swapped that register to LVT (the only register off RVT); no wire moved and
the tile's LEF stayed as it was. The whole sign-off run of the swapped tile
is in the sign-off record (``runs/signoff.csv``).
