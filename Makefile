# Implementation flow of both levels. A stage reruns when the content of its
# inputs changes: each stage keeps a hash stamp that is rewritten only when the
# hash differs, and its outputs depend on that stamp alone.
#
#   make tile-place            tile through detailed placement
#   make tile-final            tile through routing, fill and GDS
#   make tile-picture          layout picture of the routed tile in runs/
#   make tile-abstract         tile LEF and SS/FF Liberty for the top
#                              (ABSTRACT_SOURCE=6_final for the routed tile)
#   make tile-check_floorplan  placed tile against its floorplan and scan targets
#   make tile-insertion-fault  the top's lookup of the tile's insertion delay on
#                              broken tables
#   make pin-bands-fault       the abstract's patch reader and the GDS pin
#                              drawing on bad inputs
#   make top-synth             top with the tile as a black box
#   make LEVEL=lsu_tile pdn    any stage of one level

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= lsu_tile
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include flow/$(LEVEL).mk
BUILD ?= build/$(LEVEL)

# synthesis parameter overrides for the top module, e.g. WINDOW_DEPTH=12
PARAMS ?=
# database that the abstract is written from
ABSTRACT_SOURCE ?= 3_place
# constraints of timing repair from the clock tree on, with scan_en free
SDC_FLOW ?= constraints/$(LEVEL)_flow.sdc

$(shell mkdir -p $(BUILD)/logs $(BUILD)/reports)
export LEVEL TOP BUILD THREADS FLOW_HOME PLATFORM_DIR SDC_FUNC SDC_SHIFT SDC_FLOW VIEW_CHECKS VIEW_CLOCK_SLEW

# Layout stages run at a fixed thread count for each level, whatever THREADS
# gives, because the detailed route and the ECO rounds are not known to give
# the same result at another count. The tile runs at 8. The top runs at
# LEVEL_LAYOUT_THREADS from its level file, since each call of the router on
# its routed die takes most of an hour at 8.
LAYOUT_THREADS := $(or $(LEVEL_LAYOUT_THREADS),8)
export LAYOUT_THREADS
OPENROAD := openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
YOSYS := yosys -q -l

.PHONY: synth floorplan pdn scan global_place scan_stitch place cts global_route detailed_route eco final picture abstract check_floorplan clean FORCE
FORCE:

# stamp FILE, TEXT, FILES: write the hash of TEXT and of the FILES' content to
# FILE, touching it only when the hash changes
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(2)'; sha256sum $(3); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

COMMON := flow/scripts/setup.tcl flow/scripts/checks.tcl $(SDC_FUNC)
COMMON += $(LEVEL_COMMON)

# level wrappers
tile-%:
	$(MAKE) LEVEL=lsu_tile $*

TOP_BUILD ?= build/lsu_top
top-%:
	$(MAKE) LEVEL=lsu_top BUILD=$(TOP_BUILD) $*

# kit Liberty at the slow corner, unpacked for Yosys and ABC
$(BUILD)/lib/.unpacked:
	@mkdir -p $(dir $@)
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gunzip -c $$lib > $(dir $@)$$name ;; *) cp $$lib $(dir $@)$$name ;; esac; \
	done
	touch $@

# synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.hash: FORCE
	$(call stamp,$@,$(TOP) $(BLACKBOXES) $(PARAMS),$(RTL) flow/scripts/synth.tcl flow/$(LEVEL).mk)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash $(BUILD)/lib/.unpacked
	TMPDIR=/tmp RTL="$(RTL)" BLACKBOXES="$(BLACKBOXES)" PARAMS="$(PARAMS)" \
	  $(YOSYS) $(BUILD)/logs/1_synth.log -c flow/scripts/synth.tcl
	@cat $(BUILD)/reports/synth_cells.txt

# floorplan: outline, rows, taps and pins
floorplan: $(BUILD)/2_1_floorplan.odb

$(BUILD)/2_1_floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call stamp,$@,,$(BUILD)/1_synth.v $(COMMON) flow/scripts/$(LEVEL)_floorplan.tcl $(TILE_VIEWS))

$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.hash
	INPUT_NETLIST=$(BUILD)/1_synth.v OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/$(LEVEL)_floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_1_floorplan.log

# power grid
pdn: $(BUILD)/2_2_pdn.odb

$(BUILD)/2_2_pdn.hash: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$@,,$(BUILD)/2_1_floorplan.odb $(COMMON) flow/scripts/$(LEVEL)_pdn.tcl)

$(BUILD)/2_2_pdn.odb: $(BUILD)/2_2_pdn.hash
	INPUT_DB=$(BUILD)/2_1_floorplan.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/$(LEVEL)_pdn.tcl 2>&1 | tee $(BUILD)/logs/2_2_pdn.log

# scan flops in place of plain ones
scan: $(BUILD)/2_3_scan.odb

$(BUILD)/2_3_scan.hash: $(BUILD)/2_2_pdn.odb FORCE
	$(call stamp,$@,,$(BUILD)/2_2_pdn.odb $(COMMON) flow/scripts/scan_swap.tcl)

$(BUILD)/2_3_scan.odb: $(BUILD)/2_3_scan.hash
	INPUT_DB=$(BUILD)/2_2_pdn.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/scan_swap.tcl 2>&1 | tee $(BUILD)/logs/2_3_scan.log

# global placement
global_place: $(BUILD)/3_1_global_place.odb

$(BUILD)/3_1_global_place.hash: $(BUILD)/2_3_scan.odb FORCE
	$(call stamp,$@,,$(BUILD)/2_3_scan.odb $(COMMON) flow/scripts/global_place.tcl)

$(BUILD)/3_1_global_place.odb: $(BUILD)/3_1_global_place.hash
	INPUT_DB=$(BUILD)/2_3_scan.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(BUILD)/logs/3_1_global_place.log

# scan chains stitched by location
scan_stitch: $(BUILD)/3_2_scan_stitch.odb

$(BUILD)/3_2_scan_stitch.hash: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$@,,$(BUILD)/3_1_global_place.odb $(COMMON) flow/scripts/scan_order.tcl flow/scripts/scan_stitch.tcl)

$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_2_scan_stitch.hash
	INPUT_DB=$(BUILD)/3_1_global_place.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/3_2_scan_stitch.log

# repair and detailed placement
place: $(BUILD)/3_place.odb

$(BUILD)/3_place.hash: $(BUILD)/3_2_scan_stitch.odb FORCE
	$(call stamp,$@,,$(BUILD)/3_2_scan_stitch.odb $(COMMON) flow/scripts/place.tcl)

$(BUILD)/3_place.odb: $(BUILD)/3_place.hash
	INPUT_DB=$(BUILD)/3_2_scan_stitch.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log

# clock tree, scan chains along its leaves, repair at both corners, detailed placement
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.hash: $(BUILD)/3_place.odb FORCE
	$(call stamp,$@,,$(BUILD)/3_place.odb $(COMMON) $(SDC_FLOW) flow/scripts/cts.tcl flow/scripts/scan_order.tcl flow/scripts/scan_restitch.tcl)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.hash
	INPUT_DB=$(BUILD)/3_place.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(BUILD)/logs/4_cts.log

# global route, with timing on its parasitics
global_route: $(BUILD)/5_1_global_route.odb

$(BUILD)/5_1_global_route.hash: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$@,,$(BUILD)/4_cts.odb $(COMMON) $(SDC_FLOW) flow/scripts/global_route.tcl flow/scripts/clock_rule.tcl)

$(BUILD)/5_1_global_route.odb: $(BUILD)/5_1_global_route.hash
	INPUT_DB=$(BUILD)/4_cts.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/global_route.tcl 2>&1 | tee $(BUILD)/logs/5_1_global_route.log

# detailed route
detailed_route: $(BUILD)/5_2_detailed_route.odb

$(BUILD)/5_2_detailed_route.hash: $(BUILD)/5_1_global_route.odb FORCE
	$(call stamp,$@,,$(BUILD)/5_1_global_route.odb $(COMMON) flow/scripts/detailed_route.tcl flow/scripts/route_repair.tcl)

$(BUILD)/5_2_detailed_route.odb: $(BUILD)/5_2_detailed_route.hash
	INPUT_DB=$(BUILD)/5_1_global_route.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/detailed_route.tcl 2>&1 | tee $(BUILD)/logs/5_2_detailed_route.log

# electrical ECO on the extracted route: faster flavors of drivers near a limit
eco: $(BUILD)/5_3_eco.odb

$(BUILD)/5_3_eco.hash: $(BUILD)/5_2_detailed_route.odb FORCE
	$(call stamp,$@,,$(BUILD)/5_2_detailed_route.odb $(COMMON) $(SDC_FLOW) flow/scripts/eco_vt.tcl)

$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.hash
	INPUT_DB=$(BUILD)/5_2_detailed_route.odb SWAP_LIST=$(BUILD)/5_3_eco_swaps.txt \
	  $(OPENROAD) flow/scripts/eco_vt.tcl 2>&1 | tee $(BUILD)/logs/5_3_eco.log
	INPUT_DB=$(BUILD)/5_2_detailed_route.odb ECO_SWAPS=$(BUILD)/5_3_eco_swaps.txt OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/eco_vt.tcl 2>&1 | tee -a $(BUILD)/logs/5_3_eco.log

# fill, final database and DEF, extracted timing
final: $(BUILD)/6_final.gds

$(BUILD)/6_final.hash: $(BUILD)/5_3_eco.odb FORCE
	$(call stamp,$@,,$(BUILD)/5_3_eco.odb $(COMMON) $(SDC_FLOW) flow/scripts/final.tcl)

$(BUILD)/6_final.odb: $(BUILD)/6_final.hash
	INPUT_DB=$(BUILD)/5_3_eco.odb OUTPUT_DB=$@ OUTPUT_DEF=$(BUILD)/6_final.def \
	  $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(BUILD)/logs/6_final.log

# GDS: the kit's cells merged with the DEF. The platform's .lyt names its LEF
# relative to the DEF's folder, so a run-time copy names the LEFs in place.
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/klayout/asap7.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	sed -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM_DIR)/KLayout/</base-path>|' \
	  -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(KLAYOUT_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

# The pins are then drawn on their metal as well (flow/scripts/draw_pins.py).
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout/asap7.lyt flow/scripts/draw_pins.py
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/6_final.def -rd in_files="$(KIT_GDS)" \
	  -rd tech_file=$(BUILD)/klayout/asap7.lyt -rd layer_map= -rd seal_file= -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_final_gds.log
	klayout -zz -rd gds=$@ -r flow/scripts/draw_pins.py 2>&1 | tee -a $(BUILD)/logs/6_final_gds.log

# layout picture of the routed level
picture: runs/$(LEVEL)_routed.png

runs/$(LEVEL)_routed.png: $(BUILD)/6_final.gds flow/scripts/picture.py
	klayout -zz -rd gds=$< -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=$@ \
	  -r flow/scripts/picture.py 2>&1 | tee $(BUILD)/logs/picture.log

# abstract for the level above, one session per corner
abstract: $(BUILD)/abstract/$(TOP).lef

$(BUILD)/abstract.hash: $(BUILD)/$(ABSTRACT_SOURCE).odb FORCE
	$(call stamp,$@,$(ABSTRACT_SOURCE) $(VIEW_CHECKS) $(VIEW_CLOCK_SLEW),$(BUILD)/$(ABSTRACT_SOURCE).odb $(COMMON) $(ABSTRACT_INPUTS) flow/scripts/abstract.tcl flow/scripts/view_checks.tcl flow/scripts/pin_windows.tcl)

$(BUILD)/abstract/$(TOP).lef: $(BUILD)/abstract.hash
	@mkdir -p $(BUILD)/abstract
	for corner in ss tt ff; do \
	  INPUT_DB=$(BUILD)/$(ABSTRACT_SOURCE).odb CORNERS=$$corner \
	    $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(BUILD)/logs/abstract_$$corner.log || exit 1; \
	done

# placed tile against its floorplan and scan targets
check_floorplan: $(BUILD)/3_place.odb
	DB=$< openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_$(LEVEL)_floorplan.tcl

# lsu_top stages after the grid. The top keeps its own scan, placement,
# clock tree and routing scripts, because it reads the tiles' views, times two
# clocks and routes to M7.
#
#   make top-bumps             bump plan of the top's grid as signoff sources
#   make top-top_place         top through scan and detailed placement
#   make top-top_final         top through clock trees, routing, the timing ECO,
#                              fill and GDS
#   make top-top_picture       layout picture of the routed top in runs/
#   make top-top_map           map of the routed top by function in runs/
ifeq ($(LEVEL),lsu_top)
.PHONY: bumps top_scan top_global_place top_scan_stitch top_place top_cts top_global_route top_detailed_route top_eco top_eco_vt top_final top_picture top_map

# bump plan, written into the top's signoff configuration as power sources
bumps: $(BUILD)/2_4_bumps.toml

$(BUILD)/2_4_bumps.hash: $(BUILD)/2_2_pdn.odb FORCE
	$(call stamp,$@,,$(BUILD)/2_2_pdn.odb $(COMMON) flow/scripts/lsu_top_bumps.tcl)

$(BUILD)/2_4_bumps.toml: $(BUILD)/2_4_bumps.hash
	INPUT_DB=$(BUILD)/2_2_pdn.odb OUTPUT=$@ SIGNOFF_CONFIG=signoff/lsu_top.toml \
	  $(OPENROAD) flow/scripts/lsu_top_bumps.tcl 2>&1 | tee $(BUILD)/logs/2_4_bumps.log

# scan flops, with the isolation registers and their synchronizers left plain
top_scan: $(BUILD)/2_3_top_scan.odb

$(BUILD)/2_3_top_scan.hash: $(BUILD)/2_2_pdn.odb FORCE
	$(call stamp,$@,,$(BUILD)/2_2_pdn.odb $(COMMON) flow/scripts/lsu_top_scan.tcl)

$(BUILD)/2_3_top_scan.odb: $(BUILD)/2_3_top_scan.hash
	INPUT_DB=$(BUILD)/2_2_pdn.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/lsu_top_scan.tcl 2>&1 | tee $(BUILD)/logs/2_3_top_scan.log

# port buffers and global placement
top_global_place: $(BUILD)/3_1_top_global_place.odb

$(BUILD)/3_1_top_global_place.hash: $(BUILD)/2_3_top_scan.odb FORCE
	$(call stamp,$@,,$(BUILD)/2_3_top_scan.odb $(TILE_VIEWS) $(COMMON) $(SDC_FLOW) flow/scripts/lsu_top_global_place.tcl)

$(BUILD)/3_1_top_global_place.odb: $(BUILD)/3_1_top_global_place.hash
	INPUT_DB=$(BUILD)/2_3_top_scan.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/lsu_top_global_place.tcl 2>&1 | tee $(BUILD)/logs/3_1_top_global_place.log

# four core_clk chains and one ring_clk chain, stitched by location
top_scan_stitch: $(BUILD)/3_2_top_scan_stitch.odb

$(BUILD)/3_2_top_scan_stitch.hash: $(BUILD)/3_1_top_global_place.odb FORCE
	$(call stamp,$@,,$(BUILD)/3_1_top_global_place.odb $(COMMON) flow/scripts/scan_order.tcl flow/scripts/lsu_top_scan_stitch.tcl)

$(BUILD)/3_2_top_scan_stitch.odb: $(BUILD)/3_2_top_scan_stitch.hash
	INPUT_DB=$(BUILD)/3_1_top_global_place.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/lsu_top_scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/3_2_top_scan_stitch.log

# repair and detailed placement
top_place: $(BUILD)/3_top_place.odb

$(BUILD)/3_top_place.hash: $(BUILD)/3_2_top_scan_stitch.odb FORCE
	$(call stamp,$@,,$(BUILD)/3_2_top_scan_stitch.odb $(TILE_VIEWS) $(COMMON) $(SDC_FLOW) flow/scripts/lsu_top_place.tcl flow/scripts/iso_enable_tree.tcl flow/scripts/lsu_top_wire.tcl flow/scripts/scan_enable_tree.tcl)

$(BUILD)/3_top_place.odb: $(BUILD)/3_top_place.hash
	INPUT_DB=$(BUILD)/3_2_top_scan_stitch.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/lsu_top_place.tcl 2>&1 | tee $(BUILD)/logs/3_top_place.log

# clock trees, with each tile's pin early by its insertion delay, and repair
# at both corners
top_cts: $(BUILD)/4_top_cts.odb

$(BUILD)/4_top_cts.hash: $(BUILD)/3_top_place.odb FORCE
	$(call stamp,$@,,$(BUILD)/3_top_place.odb $(TILE_VIEWS) $(COMMON) $(SDC_FLOW) flow/scripts/lsu_top_cts.tcl flow/scripts/tile_insertion.tcl flow/scripts/lsu_top_wire.tcl flow/scripts/clock_far_sinks.tcl)

$(BUILD)/4_top_cts.odb: $(BUILD)/4_top_cts.hash
	INPUT_DB=$(BUILD)/3_top_place.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/lsu_top_cts.tcl 2>&1 | tee $(BUILD)/logs/4_top_cts.log

# global route to M7, with timing on its parasitics
top_global_route: $(BUILD)/5_1_top_global_route.odb

$(BUILD)/5_1_top_global_route.hash: $(BUILD)/4_top_cts.odb FORCE
	$(call stamp,$@,,$(BUILD)/4_top_cts.odb $(TILE_VIEWS) $(COMMON) $(SDC_FLOW) flow/scripts/lsu_top_global_route.tcl flow/scripts/clock_rule.tcl flow/scripts/lsu_top_wire.tcl)

$(BUILD)/5_1_top_global_route.odb: $(BUILD)/5_1_top_global_route.hash
	INPUT_DB=$(BUILD)/4_top_cts.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/lsu_top_global_route.tcl 2>&1 | tee $(BUILD)/logs/5_1_top_global_route.log

# detailed route
top_detailed_route: $(BUILD)/5_2_top_detailed_route.odb

$(BUILD)/5_2_top_detailed_route.hash: $(BUILD)/5_1_top_global_route.odb FORCE
	$(call stamp,$@,,$(BUILD)/5_1_top_global_route.odb $(COMMON) flow/scripts/lsu_top_detailed_route.tcl flow/scripts/route_repair.tcl)

$(BUILD)/5_2_top_detailed_route.odb: $(BUILD)/5_2_top_detailed_route.hash
	INPUT_DB=$(BUILD)/5_1_top_global_route.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/lsu_top_detailed_route.tcl 2>&1 | tee $(BUILD)/logs/5_2_top_detailed_route.log

# tiles' clock pins against the top's registers on the extracted route
top_clock: $(BUILD)/5_3_top_clock.odb

$(BUILD)/5_3_top_clock.hash: $(BUILD)/5_2_top_detailed_route.odb FORCE
	$(call stamp,$@,,$(BUILD)/5_2_top_detailed_route.odb $(TILE_VIEWS) $(COMMON) $(SDC_FLOW) flow/scripts/lsu_top_clock.tcl flow/scripts/clock_balance.tcl flow/scripts/tile_insertion.tcl flow/scripts/route_repair.tcl flow/scripts/route_access.tcl flow/scripts/extract.tcl)

$(BUILD)/5_3_top_clock.odb: $(BUILD)/5_3_top_clock.hash
	INPUT_DB=$(BUILD)/5_2_top_detailed_route.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/lsu_top_clock.tcl 2>&1 | tee $(BUILD)/logs/5_3_top_clock.log

# timing ECO on the extracted detailed route, a copy when nothing falls short
top_eco: $(BUILD)/5_3_top_eco.odb

$(BUILD)/5_3_top_eco.hash: $(BUILD)/5_3_top_clock.odb FORCE
	$(call stamp,$@,,$(BUILD)/5_3_top_clock.odb $(TILE_VIEWS) $(COMMON) $(SDC_FLOW) flow/scripts/lsu_top_eco.tcl flow/scripts/clock_balance.tcl flow/scripts/tile_insertion.tcl flow/scripts/route_repair.tcl flow/scripts/route_access.tcl flow/scripts/extract.tcl)

$(BUILD)/5_3_top_eco.odb: $(BUILD)/5_3_top_eco.hash
	INPUT_DB=$(BUILD)/5_3_top_clock.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/lsu_top_eco.tcl 2>&1 | tee $(BUILD)/logs/5_3_top_eco.log

# electrical ECO on the extracted route: faster flavors of drivers near a limit
top_eco_vt: $(BUILD)/5_4_top_eco_vt.odb

$(BUILD)/5_4_top_eco_vt.hash: $(BUILD)/5_3_top_eco.odb FORCE
	$(call stamp,$@,,$(BUILD)/5_3_top_eco.odb $(TILE_VIEWS) $(COMMON) $(SDC_FLOW) flow/scripts/eco_vt.tcl)

$(BUILD)/5_4_top_eco_vt.odb: $(BUILD)/5_4_top_eco_vt.hash
	INPUT_DB=$(BUILD)/5_3_top_eco.odb SWAP_LIST=$(BUILD)/5_4_top_eco_vt_swaps.txt \
	  $(OPENROAD) flow/scripts/eco_vt.tcl 2>&1 | tee $(BUILD)/logs/5_4_top_eco_vt.log
	INPUT_DB=$(BUILD)/5_3_top_eco.odb ECO_SWAPS=$(BUILD)/5_4_top_eco_vt_swaps.txt OUTPUT_DB=$@ \
	  $(OPENROAD) flow/scripts/eco_vt.tcl 2>&1 | tee -a $(BUILD)/logs/5_4_top_eco_vt.log

# fill, final database and DEF, extracted timing
top_final: $(BUILD)/6_top_final.gds

$(BUILD)/6_top_final.hash: $(BUILD)/5_4_top_eco_vt.odb FORCE
	$(call stamp,$@,,$(BUILD)/5_4_top_eco_vt.odb $(TILE_VIEWS) $(COMMON) $(SDC_FLOW) flow/scripts/lsu_top_final.tcl)

$(BUILD)/6_top_final.odb: $(BUILD)/6_top_final.hash
	INPUT_DB=$(BUILD)/5_4_top_eco_vt.odb OUTPUT_DB=$@ OUTPUT_DEF=$(BUILD)/6_top_final.def \
	  $(OPENROAD) flow/scripts/lsu_top_final.tcl 2>&1 | tee $(BUILD)/logs/6_top_final.log

# GDS: the kit's cells and the routed tile merged with the DEF. The run-time
# technology file lists the tile's LEF after the kit's.
TILE_GDS := $(wildcard build/lsu_tile/6_final.gds)

$(BUILD)/klayout/lsu_top.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TILE_ABSTRACT)/lsu_tile.lef
	@mkdir -p $(dir $@)
	sed -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM_DIR)/KLayout/</base-path>|' \
	  -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(KLAYOUT_LEFS) $(abspath $(TILE_ABSTRACT)/lsu_tile.lef),<lef-files>$(lef)</lef-files>)|' $< > $@

$(BUILD)/6_top_final.gds: $(BUILD)/6_top_final.odb $(BUILD)/klayout/lsu_top.lyt $(TILE_GDS) flow/scripts/draw_pins.py
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/6_top_final.def -rd in_files="$(KIT_GDS) $(TILE_GDS)" \
	  -rd tech_file=$(BUILD)/klayout/lsu_top.lyt -rd layer_map= -rd seal_file= -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_top_final_gds.log
	klayout -zz -rd gds=$@ -r flow/scripts/draw_pins.py 2>&1 | tee -a $(BUILD)/logs/6_top_final_gds.log

# layout picture of the routed top
# The generic picture rule names the same file from 6_final.gds, so this one
# is a phony target that writes it directly.
top_picture: $(BUILD)/6_top_final.gds flow/scripts/lsu_top_picture.py
	klayout -zz -rd gds=$< -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=runs/lsu_top_routed.png \
	  -r flow/scripts/lsu_top_picture.py 2>&1 | tee $(BUILD)/logs/top_picture.log

# map of the routed top by function, for the README
top_map: $(BUILD)/6_top_final.odb flow/scripts/lsu_top_map.py
	QT_QPA_PLATFORM=offscreen klayout -z -rd layout_def=$(BUILD)/6_top_final.def \
	  -rd lefs="$(KLAYOUT_LEFS) $(TILE_ABSTRACT)/lsu_tile.lef" -rd out=runs/lsu_top_map.png \
	  -r flow/scripts/lsu_top_map.py 2>&1 | tee $(BUILD)/logs/top_map.log
endif

# Hand-off views of each level from its final database, in build/handoff/LEVEL
#
#   make handoff               both levels, then the extras below
#   make handoff-tile          the tile alone
#   make handoff-top           the top alone, with the tile's views as they are
#   make handoff-extras        IR maps, power-down log, read-back checks and
#                              manifests of both levels, on the views as written
#   make handoff-selftest      each hand-off check once on a broken view
#   make handoff-repeat        netlist and SS abstract written twice and compared
#   make signoff               every level rebuilt to GDS, its views, the sign-off
#                              of both levels and the project's own checks
HANDOFF_ROOT ?= build/handoff
HANDOFF := $(HANDOFF_ROOT)/$(TOP)
# procedures for the port budgets, which every mode's constraints source
SIGNOFF_SDC ?= /opt/signoff/sdc.tcl

ifeq ($(LEVEL),lsu_top)
FINAL_STAGE := 6_top_final
HANDOFF_SDC := $(SDC_FUNC) $(SDC_TILES_OFF) $(SDC_SHIFT) constraints/lsu_top_common.sdc
# The top's setup and hold arcs are timed again with its derates, on each of
# its two clocks. Its clock arcs are scalars at one clock slew, so both clock
# ports are taken at the slew that the BUFx4 driver of the top's sign-off
# constraints gives on the core_clk port (77, 50 and 35 ps at SS, TT and FF,
# rising, on the release run's extraction). On the lighter ring_clk port that
# driver gives 35 ps at SS, so the ring's arcs are a little late.
VIEW_CHECKS := 1
VIEW_CLOCK_SLEW := ss:77 tt:50 ff:35
# The top's views are timed with the tile's views of the same corner.
ABSTRACT_INPUTS := constraints/lsu_top_common.sdc $(foreach corner,ss tt ff,$(TILE_ABSTRACT)/lsu_tile_$(corner).lib)
else
FINAL_STAGE := 6_final
HANDOFF_SDC := $(SDC_FUNC) $(SDC_SHIFT)
# The tile's setup and hold arcs are timed again with its derates, and its
# clock pin gets the slew that the top's tree gives it at each corner (59,
# 38 and 27 ps at SS, TT and FF in run lsu_top_restitch_i).
VIEW_CHECKS := 1
VIEW_CLOCK_SLEW := ss:60 tt:38 ff:27
endif

ifneq ($(filter handoff_views,$(MAKECMDGOALS)),)
ifneq ($(ABSTRACT_SOURCE),$(FINAL_STAGE))
$(error the hand-off views of $(TOP) come from $(FINAL_STAGE): give ABSTRACT_SOURCE=$(FINAL_STAGE))
endif
endif

.PHONY: handoff handoff-tile handoff-top handoff_views handoff-extras handoff-selftest handoff-repeat handoff_repeat

handoff:
	$(MAKE) LEVEL=lsu_tile ABSTRACT_SOURCE=6_final handoff_views
	$(MAKE) LEVEL=lsu_top BUILD=$(TOP_BUILD) ABSTRACT_SOURCE=6_top_final handoff_views
	$(MAKE) $(HANDOFF_EXTRAS) all

handoff-tile:
	$(MAKE) LEVEL=lsu_tile ABSTRACT_SOURCE=6_final handoff_views

handoff-top:
	$(MAKE) LEVEL=lsu_top BUILD=$(TOP_BUILD) ABSTRACT_SOURCE=6_top_final handoff_views

handoff_views: $(addprefix $(HANDOFF)/$(TOP),.gds .lef _ss.lib _tt.lib _ff.lib .v .spef .upf) \
  $(addprefix $(HANDOFF)/,$(notdir $(HANDOFF_SDC)) sdc.tcl)
	@ls -l $(HANDOFF)

# layout, parasitics and power intent as the flow wrote them
$(HANDOFF)/$(TOP).gds: $(BUILD)/$(FINAL_STAGE).gds
	@mkdir -p $(dir $@)
	cp $< $@

$(BUILD)/$(FINAL_STAGE).spef: $(BUILD)/$(FINAL_STAGE).odb ;

$(HANDOFF)/$(TOP).spef: $(BUILD)/$(FINAL_STAGE).spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/$(TOP).upf: upf/$(TOP).upf
	@mkdir -p $(dir $@)
	cp $< $@

# LEF and Liberty, as written for the level above
$(HANDOFF)/$(TOP).lef: $(BUILD)/abstract/$(TOP).lef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/$(TOP)_%.lib: $(BUILD)/abstract/$(TOP).lef
	@mkdir -p $(dir $@)
	cp $(BUILD)/abstract/$(TOP)_$*.lib $@

# gate-level netlist without fill and taps
$(BUILD)/handoff_netlist.hash: $(BUILD)/$(FINAL_STAGE).odb FORCE
	$(call stamp,$@,,$(BUILD)/$(FINAL_STAGE).odb flow/scripts/netlist.tcl)

$(HANDOFF)/$(TOP).v: $(BUILD)/handoff_netlist.hash
	@mkdir -p $(dir $@)
	INPUT_DB=$(BUILD)/$(FINAL_STAGE).odb OUTPUT_NETLIST=$@ \
	  $(OPENROAD) flow/scripts/netlist.tcl 2>&1 | tee $(BUILD)/logs/handoff_netlist.log

# Constraints of every mode. They source the budget procedures from beside
# them in the hand-off, so that the folder needs no signoff installation.
$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	sed 's|^source $(SIGNOFF_SDC)$$|source [file join [file dirname [info script]] sdc.tcl]|' $< > $@
	@if grep -n '^\s*source\s\+/' $@; then echo "$@ sources a file outside the hand-off"; exit 1; fi

$(HANDOFF)/sdc.tcl: $(SIGNOFF_SDC)
	@mkdir -p $(dir $@)
	cp $< $@

# The extras read the views as written and rebuild none, so they run from a
# makefile of their own in which no view has a rule.
HANDOFF_EXTRAS = -f scripts/handoff/handoff.mk HANDOFF_ROOT=$(HANDOFF_ROOT)

handoff-extras:
	$(MAKE) $(HANDOFF_EXTRAS) all

handoff-selftest:
	$(MAKE) $(HANDOFF_EXTRAS) selftest

# Both writes run the final stage's database through the same commands as the
# hand-off netlist and the abstract target, the abstract at SS alone.
HANDOFF_REPEAT ?= build/handoff_repeat

handoff-repeat:
	$(MAKE) LEVEL=lsu_tile handoff_repeat
	$(MAKE) LEVEL=lsu_top BUILD=$(TOP_BUILD) handoff_repeat

handoff_repeat:
	@test -s $(BUILD)/$(FINAL_STAGE).odb || { echo "no $(BUILD)/$(FINAL_STAGE).odb"; exit 1; }
	rm -rf $(HANDOFF_REPEAT)/$(TOP)
	for run in first second; do \
	  folder=$(HANDOFF_REPEAT)/$(TOP)/$$run; \
	  mkdir -p $$folder/logs; \
	  INPUT_DB=$(BUILD)/$(FINAL_STAGE).odb OUTPUT_NETLIST=$$folder/$(TOP).v \
	    $(OPENROAD) flow/scripts/netlist.tcl > $$folder/logs/netlist.log 2>&1 || { tail -n 5 $$folder/logs/netlist.log; exit 1; }; \
	  BUILD=$$folder INPUT_DB=$(BUILD)/$(FINAL_STAGE).odb CORNERS=ss \
	    $(OPENROAD) flow/scripts/abstract.tcl > $$folder/logs/abstract_ss.log 2>&1 || { tail -n 5 $$folder/logs/abstract_ss.log; exit 1; }; \
	done
	scripts/handoff/compare_views.sh $(HANDOFF_REPEAT)/$(TOP)/first $(HANDOFF_REPEAT)/$(TOP)/second

# make signoff runs every step below once, whatever failed before it. A step
# whose needs did not pass is not run and fails. The sign-off steps pass only
# on a last line of SIGNOFF PASS. Up to SIGNOFF_JOBS steps run side by side,
# each once the steps it needs or must follow have ended; each step's own
# make runs one job at a time, as when the steps ran in a row.
SIGNOFF_RUN ?= build/signoff/steps
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifeq ($(origin THREADS),file)
THREADS := 8
endif
endif
SIGNOFF_MAKE = $(MAKE) -j1 THREADS=$(THREADS)
SIGNOFF_JOBS ?= 4

SIGNOFF_STEPS := tile-final tile-abstract top-final top-bumps handoff-tile handoff-top \
  signoff-lsu_tile signoff-lsu_top scan-shift-sim scan-shift-sim-top reset-x-sim powerdown-sim upf-check \
  handoff-extras flat-timing clock-report scan-enable-timing check-targets
SIGNOFF_VERDICT_STEPS := signoff-lsu_tile signoff-lsu_top

# levels to GDS, with the tile's views from its routed database
SIGNOFF_STEP_tile-final = $(SIGNOFF_MAKE) tile-final
SIGNOFF_STEP_tile-abstract = $(SIGNOFF_MAKE) tile-abstract ABSTRACT_SOURCE=6_final
SIGNOFF_NEEDS_tile-abstract := tile-final
SIGNOFF_STEP_top-final = $(SIGNOFF_MAKE) top-top_final TOP_BUILD=build/lsu_top
SIGNOFF_NEEDS_top-final := tile-abstract

# The bump plan is written into signoff/lsu_top.toml, so a grid that has
# moved since the last commit leaves that file changed.
SIGNOFF_STEP_top-bumps = $(SIGNOFF_MAKE) top-bumps TOP_BUILD=build/lsu_top
SIGNOFF_NEEDS_top-bumps := tile-abstract

# hand-off views
SIGNOFF_STEP_handoff-tile = $(SIGNOFF_MAKE) handoff-tile
SIGNOFF_NEEDS_handoff-tile := tile-abstract
SIGNOFF_STEP_handoff-top = $(SIGNOFF_MAKE) handoff-top TOP_BUILD=build/lsu_top
SIGNOFF_NEEDS_handoff-top := top-final handoff-tile

# sign-off of each level
SIGNOFF_STEP_signoff-lsu_tile = signoff run signoff/lsu_tile.toml --out build/signoff/lsu_tile -j $(THREADS)
SIGNOFF_NEEDS_signoff-lsu_tile := tile-final
SIGNOFF_STEP_signoff-lsu_top = signoff run signoff/lsu_top.toml --out build/signoff/lsu_top -j $(THREADS)
SIGNOFF_NEEDS_signoff-lsu_top := top-final top-bumps

# gate-level simulations on the hand-off netlists
SIGNOFF_SIM = $(SIGNOFF_MAKE) SIM_BUILD=$(SIGNOFF_RUN)/sim \
  SIM_TILE_NETLIST=$(HANDOFF_ROOT)/lsu_tile/lsu_tile.v SIM_TOP_NETLIST=$(HANDOFF_ROOT)/lsu_top/lsu_top.v \
  SCAN_TILE_NETLIST=$(HANDOFF_ROOT)/lsu_tile/lsu_tile.v SCAN_TOP_NETLIST=$(HANDOFF_ROOT)/lsu_top/lsu_top.v \
  SCAN_TILE_REPORT=build/lsu_tile/reports/scan_restitch.txt SCAN_TOP_REPORT=build/lsu_top/reports/3_2_top_scan_chains.txt
SIGNOFF_STEP_scan-shift-sim = $(SIGNOFF_SIM) scan-shift-sim
SIGNOFF_NEEDS_scan-shift-sim := handoff-tile
SIGNOFF_STEP_scan-shift-sim-top = $(SIGNOFF_SIM) scan-shift-sim-top
SIGNOFF_NEEDS_scan-shift-sim-top := handoff-tile handoff-top
SIGNOFF_STEP_reset-x-sim = $(SIGNOFF_SIM) reset-x-sim
SIGNOFF_NEEDS_reset-x-sim := handoff-tile handoff-top
SIGNOFF_STEP_powerdown-sim = $(SIGNOFF_SIM) powerdown-sim
SIGNOFF_NEEDS_powerdown-sim := handoff-tile handoff-top
SIGNOFF_STEP_upf-check = $(SIGNOFF_SIM) upf-check
SIGNOFF_NEEDS_upf-check := handoff-tile handoff-top

# The rest of the hand-off comes after the simulations, because it takes their
# power-down log, and after both sign-off runs, because it draws the maps from
# their IR results. Each run empties its folder first, so the maps are this
# run's or fail. A sign-off verdict short of PASS does not hold them back.
SIGNOFF_STEP_handoff-extras = $(SIGNOFF_MAKE) handoff-extras SIM_BUILD=$(SIGNOFF_RUN)/sim \
  IR_TILE_RUN="make signoff at $$(git describe --always --dirty)" IR_TOP_RUN="make signoff at $$(git describe --always --dirty)"
SIGNOFF_NEEDS_handoff-extras := handoff-tile handoff-top powerdown-sim

# Order. Every step that runs make on a level's build runs after the one
# before it in SIGNOFF_CHAIN, whatever its result, since two makes in one
# build folder race on its stage stamps (the first release run of the side
# by side order, at 69b41bb, lost handoff-top that way). The two sign-off
# runs of the signoff command run beside that chain, and the hand-off's maps
# wait for both.
SIGNOFF_CHAIN := tile-final tile-abstract handoff-tile scan-shift-sim top-final top-bumps handoff-top \
  scan-shift-sim-top reset-x-sim powerdown-sim upf-check flat-timing clock-report scan-enable-timing \
  handoff-extras check-targets
SIGNOFF_CHAIN_BEFORE := - $(SIGNOFF_CHAIN)
$(foreach at,$(shell seq 2 $(words $(SIGNOFF_CHAIN))),\
  $(eval SIGNOFF_AFTER_$(word $(at),$(SIGNOFF_CHAIN)) += $(word $(at),$(SIGNOFF_CHAIN_BEFORE))))
SIGNOFF_AFTER_handoff-extras += signoff-lsu_tile signoff-lsu_top

# The top's run judges its levels from the tile's run, so it follows it.
# Started together on a tile build that was already up to date, the top's
# run found the tile's folder emptied and failed its levels check.
SIGNOFF_AFTER_signoff-lsu_top += signoff-lsu_tile

# flat timing, clock arrivals and the targets that the command does not measure
SIGNOFF_STEP_flat-timing = $(SIGNOFF_MAKE) flat-timing
SIGNOFF_NEEDS_flat-timing := tile-final top-final
SIGNOFF_STEP_clock-report = $(SIGNOFF_MAKE) clock-report
SIGNOFF_NEEDS_clock-report := tile-final top-final
SIGNOFF_STEP_scan-enable-timing = $(SIGNOFF_MAKE) scan-enable-timing
SIGNOFF_NEEDS_scan-enable-timing := handoff-tile handoff-top
SIGNOFF_STEP_check-targets = $(SIGNOFF_MAKE) check-targets
SIGNOFF_NEEDS_check-targets := signoff-lsu_tile signoff-lsu_top

define newline


endef

# signoff_step NAME: one line PASS or FAIL, with minutes and the log's path
define signoff_step
	@blocked=; \
	for need in $(SIGNOFF_NEEDS_$(1)); do \
	  grep -qs '^PASS' $(SIGNOFF_RUN)/$$need.result || blocked="$$blocked $$need"; \
	done; \
	start=$$(date +%s); \
	if [ -n "$$blocked" ]; then \
	  echo "not run, because$$blocked failed" > $(SIGNOFF_RUN)/$(1).log; result=FAIL; \
	elif ( $(or $(SIGNOFF_STEP_$(1)),false) ) > $(SIGNOFF_RUN)/$(1).log 2>&1 \
	  $(if $(filter $(1),$(SIGNOFF_VERDICT_STEPS)),&& tail -n 1 $(SIGNOFF_RUN)/$(1).log | grep -q '^SIGNOFF PASS '); then \
	  result=PASS; \
	else \
	  result=FAIL; \
	fi; \
	printf '%s  %-18s %4d min  %s\n' $$result $(1) $$(( ($$(date +%s) - start) / 60 )) $(SIGNOFF_RUN)/$(1).log \
	  | tee $(SIGNOFF_RUN)/$(1).result
endef

.PHONY: signoff

# one rule a step, whose result file waits for those of its needs and of the
# steps it follows
define signoff_rule
$(SIGNOFF_RUN)/$(1).result: $(foreach need,$(SIGNOFF_NEEDS_$(1)) $(SIGNOFF_AFTER_$(1)),$(SIGNOFF_RUN)/$(need).result)
	$$(call signoff_step,$(1))
endef
$(foreach step,$(SIGNOFF_STEPS),$(eval $(call signoff_rule,$(step))))

.PHONY: signoff-steps
signoff-steps: $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_RUN)/$(step).result)

signoff:
	@rm -rf $(SIGNOFF_RUN)
	@mkdir -p $(SIGNOFF_RUN)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) THREADS=$(THREADS) signoff-steps
	@cat $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_RUN)/$(step).result) > $(SIGNOFF_RUN)/summary.txt
	@passed=$$(grep -c '^PASS' $(SIGNOFF_RUN)/summary.txt); \
	failed=$$(grep -c '^FAIL' $(SIGNOFF_RUN)/summary.txt); \
	echo "signoff: $$passed passed, $$failed failed, logs in $(SIGNOFF_RUN)"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(SIGNOFF_STEPS)) ]

clean:
	rm -rf $(BUILD)

# Tile insertion lookup of the top's clock stages on broken tables: none at
# all, the single figure of earlier views, rows out of order and a slew beyond
# the rows. Each must stop the lookup with its own message.
TILE_INSERTION_FAULT_OUT := build/tile_insertion_fault
tile_insertion_lookup = echo 'source flow/scripts/checks.tcl; source flow/scripts/tile_insertion.tcl; puts [tile_insertion_ps $(2) $(3)]' \
  | TILE_ABSTRACT=$(1) tclsh > $(TILE_INSERTION_FAULT_OUT)/$(4).log

.PHONY: tile-insertion-fault
tile-insertion-fault:
	@rm -rf $(TILE_INSERTION_FAULT_OUT)
	@mkdir -p $(TILE_INSERTION_FAULT_OUT)
	! $(call tile_insertion_lookup,$(TILE_INSERTION_FAULT_OUT)/absent,ss,60,missing)
	grep -q '^FLOW FAIL: .*absent/lsu_tile_ss_insertion.txt is missing' $(TILE_INSERTION_FAULT_OUT)/missing.log
	! $(call tile_insertion_lookup,tests/cases/tile_insertion,ff,27,single)
	grep -q "^FLOW FAIL: .*unparsed line 'core_clk 160.4'" $(TILE_INSERTION_FAULT_OUT)/single.log
	! $(call tile_insertion_lookup,tests/cases/tile_insertion,ss,60,unordered)
	grep -q '^FLOW FAIL: .*slews do not rise from row to row (55.98, then 37.03)' $(TILE_INSERTION_FAULT_OUT)/unordered.log
	! $(call tile_insertion_lookup,tests/cases/tile_insertion,tt,150,beyond)
	grep -q "^FLOW FAIL: core_clk slew '150' ps at tt lies outside" $(TILE_INSERTION_FAULT_OUT)/beyond.log
	@echo "tile-insertion-fault: all four faults stopped the lookup"

# The abstract's reading of the router's patches and the drawing of a level's
# pins, on bad inputs: a patch whose point the reader does not take, and a
# GDS with no pin shape. Each must stop with its own message.
PIN_BANDS_FAULT_OUT := build/pin_bands_fault

.PHONY: pin-bands-fault
pin-bands-fault:
	@rm -rf $(PIN_BANDS_FAULT_OUT)
	@mkdir -p $(PIN_BANDS_FAULT_OUT)
	! echo 'source flow/scripts/checks.tcl; source flow/scripts/pin_windows.tcl; read_wire_patches tests/cases/pin_bands/unread_patch.def' \
	  | tclsh > $(PIN_BANDS_FAULT_OUT)/patch.log 2>&1
	grep -q '^FLOW FAIL: .*net unread_net has 1 patches, 0 of them read' $(PIN_BANDS_FAULT_OUT)/patch.log
	klayout -zz -rd out=$(PIN_BANDS_FAULT_OUT)/unpinned.gds -r tests/cases/pin_bands/unpinned_gds.py
	! klayout -zz -rd gds=$(PIN_BANDS_FAULT_OUT)/unpinned.gds -r flow/scripts/draw_pins.py > $(PIN_BANDS_FAULT_OUT)/draw.log 2>&1
	grep -q 'draw_pins: .*unpinned.gds has no pin shape on datatype 251 in unpinned' $(PIN_BANDS_FAULT_OUT)/draw.log
	@echo "pin-bands-fault: both faults stopped their step"

include ci.mk
include scripts/sim/sim.mk

# flat timing, scan enable timing and the targets that the command does not
# measure, where present
-include scripts/flat/flat.mk
-include scripts/scan_enable/scan_enable.mk
-include scripts/targets/targets.mk

# static IR-drop maps of both levels for the hand-off
-include scripts/ir/ir.mk

# two builds of one level compared stage by stage
-include scripts/repeat/repeat.mk

# counter fetch with skewed station inputs, which the sign-off bench leaves out
-include scripts/fetch_skew/fetch_skew.mk
