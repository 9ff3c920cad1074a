Trial: scan chains stitched again along the clock tree's leaves
===============================================================

The tile routes at 59.9% against 58%, and most of its growth is hold buffers
on scan links. This trial ran on the branch ``next-restitch`` (last commit
0b2c548, rebased on ac0e201), not on the main flow, and its script is kept
here as ``flow/scripts/scan_restitch.tcl``, which no stage sources yet.

Cause
-----

In the routed tile of commit f47a4b6, 4,733 of 5,567 hold buffers sit between
a QN and an SI. Links whose two flops hang on one leaf buffer (1,377 of
5,742) carry none; links between leaves carry all of them. With ideal clocks
every link passes hold at FF by at least 21.2 ps (SDFHx1 at FF: clock to QN
35 to 46 ps, SI hold 4 to 11 ps), so the cell is not the cause. Propagated
clocks, with the 5% derate on the part of the tree two flops do not share,
cost a link between leaves 15.5 ps at the median and up to 53 ps.

Trial
-----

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

Its detailed route, on the whole-margin M5 bands of the time, stalled at 36
violations (21 shorts on M5, 12 spacing and 3 shorts on M6) and was stopped
in its 28th iteration; a rerun on the present bands (ac0e201) was started and
stopped before it finished. The routed utilization, extracted timing and
sign-off of this outline are therefore not known.
