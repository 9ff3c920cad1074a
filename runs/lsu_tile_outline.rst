Tile outline for 58% utilization
================================

The first routed tile (run lsu_tile_first_pass_d, 122.04 x 61.02 um) was at
62.3% against the specification's 58%. Its floorplan had allowed 10% for the
clock tree and timing repair on top of the scan netlist and the taps, and the
tile grew 18%. Most of that is hold buffers on the scan links (3,789 at the
clock tree stage), because the chains are stitched by location alone and the
links between neighbours have no logic to absorb the skew between leaves.

Three outlines were routed or tried, each from the same netlist (22,388 cells,
depth 24) and the same scripts apart from the allowance and the hold margin.

==================  ============  ================  ==========  ==========  ==============
Run                 Allowance     Die (um)          Cells       Routed      Result
==================  ============  ================  ==========  ==========  ==============
first_pass_d        10%           122.04 x 61.02    29,264      62.3%       clean, signoff PASS
outline_118         18%           126.36 x 63.18    31,145      59.9%       clean, 0 violations
outline_123         23%           129.06 x 64.53    (not final)             9 violations
==================  ============  ================  ==========  ==========  ==============

The second run also raised the hold margin at global route from 10 to 15 ps,
since flat timing can read hold inside a block a few picoseconds worse than
the block alone. That added hold buffers (4,293 at the clock tree stage), and
the tile grew 22% rather than 18%. Its flow figures::

    wns_ps          15.7
    tns_ps          0.0
    hold_ps         9.3
    cells           31145 (taps and fill aside)
    utilization     59.9% (4660 um2 of cells and taps in 7780 um2 of core)

Detailed routing took 47 minutes on 8 threads and ended with no violations.

The third outline allowed 23%. Its detailed route ended with nine markers,
all "Rect Only" on M5 at the lower ends of three north pins near the tile's
north-east corner::

    violation type: Rect Only
        srcs: net:core_clk
        bbox = (126.1440, 64.2060) - (126.1680, 64.2540) on Layer M5

A repair that rerouted those three nets on their guides first stopped on a
scan-enable pin without an access point (DRT-1231) and, once that net was
rerouted as well, on the router's connectivity check (DRT-0206). The repair
rounds stay in the detailed route stage for later runs, but this outline was
not kept: the tile stays at the second outline, and the floorplan script is
back at an allowance of 18%.

The utilization target is therefore missed, at 59.9%, and stands in
signoff/pending. The cause is the growth from hold repair on the scan links.
Ordering each chain along the clock tree's leaves, so that neighbours in a
chain share a leaf buffer, would remove most of those buffers, and then the
outline would be sized again. That was not tried.
