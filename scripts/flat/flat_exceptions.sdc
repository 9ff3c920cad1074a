# lsu_top flat view: exceptions beyond those of the top's modes
#
# None are needed. The tile's own exceptions sit on its ring-side ports
# (cfg_region, cfg_load and stat_req in; cfg_req, stat_ack and the stat_*
# snapshot out). In the flat view each of these paths runs between a ring
# station's register on ring_clk and a tile register on core_clk, where the
# top's own bound between the two clocks (set_max_delay 1250 with
# -ignore_clock_latency, no hold check) already applies, the same as the
# tile's. Every other tile port faces a core_clk register of the top or a
# top port, and is timed as a real path.
