# Gate-level simulations of both levels in Icarus, and the UPF name check.
# Netlists are .v files or .odb databases (written out with OpenROAD).
SIM_BUILD ?= build/sim
SIM_TOP_NETLIST ?= build/synth_top/1_synth.v
SIM_TILE_NETLIST ?= build/lsu_tile/1_synth.v
# The tile's chains are stitched again at the clock tree, so its scan
# netlist and report come from that stage on.
SCAN_TILE_NETLIST ?= build/lsu_tile/4_cts.odb
SCAN_TILE_REPORT ?= build/lsu_tile/reports/scan_restitch.txt
SCAN_TOP_NETLIST ?=
SCAN_TOP_REPORT ?=
SIM_SEED ?= 1
SIM := python3 scripts/sim/run_sim.py

.PHONY: powerdown-sim reset-x-sim scan-shift-sim scan-shift-sim-top upf-check sim-selftest

powerdown-sim:
	$(SIM) powerdown --top $(SIM_TOP_NETLIST) --tile $(SIM_TILE_NETLIST) --seed $(SIM_SEED) \
	  --build $(SIM_BUILD)/powerdown

reset-x-sim:
	$(SIM) reset-x --top $(SIM_TOP_NETLIST) --tile $(SIM_TILE_NETLIST) --build $(SIM_BUILD)/reset_x

# The top's run needs its stitched netlist and chain report; the tile chains
# inside it come from the tile's netlist and report.
scan-shift-sim:
	$(SIM) scan --tile $(SCAN_TILE_NETLIST) --tile-report $(SCAN_TILE_REPORT) --seed $(SIM_SEED) \
	  --build $(SIM_BUILD)/scan_tile

scan-shift-sim-top:
	$(SIM) scan --top $(or $(SCAN_TOP_NETLIST),$(SIM_TOP_NETLIST)) --top-report "$(SCAN_TOP_REPORT)" \
	  --tile $(SCAN_TILE_NETLIST) --tile-report $(SCAN_TILE_REPORT) --seed $(SIM_SEED) --timeout 1800 \
	  --build $(SIM_BUILD)/scan_top

upf-check:
	python3 scripts/sim/check_upf_names.py upf/lsu_top.upf $(SIM_TOP_NETLIST) --top lsu_top
	python3 scripts/sim/check_upf_names.py upf/lsu_tile.upf $(SIM_TILE_NETLIST) --top lsu_tile

# each check once on an input broken on purpose, passing only when it fails there
sim-selftest:
	python3 scripts/sim/selftest.py --top $(SIM_TOP_NETLIST) --tile $(SIM_TILE_NETLIST) \
	  --scan-tile $(SCAN_TILE_NETLIST) --scan-report $(SCAN_TILE_REPORT) --build $(SIM_BUILD)/selftest
