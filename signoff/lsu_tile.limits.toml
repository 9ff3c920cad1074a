# Load-store tile, one hardened partition placed eight times in lsu_top.
kind = "block"
kit = "asap7"

# The specification plans 26,000 cells. This setting is a ceiling at twice
# that, because synthesis settings alone move the count by half, and the
# size check allows 1.5 times the setting. The planned size is held by
# WINDOW_DEPTH and by the outline at 58% utilization.
cells = 52000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at the workload's power,
# shared as 0.6% inside the tile and 1.8% in the top's grid.
ir_drop_pct = 0.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# One request per cycle while four channels stream misses.
[[goal]]
figure = "bench_requests_per_kcycle"
min = 950

# Outline at RTL freeze: the specification's 123.66 x 61.83 um die, which
# its cells fill to 58% utilization.
[[goal]]
figure = "die_area_um2"
max = 7650
