# Static IR-drop maps of every rail of both levels, from their sign-off results
IR_MAPS_OUT ?= $(HANDOFF_ROOT)/ir_maps
IR_MAPS_SMALL ?= $(IR_MAPS_OUT)/small
IR_TOP_SIGNOFF ?= build/signoff/lsu_top
IR_TILE_SIGNOFF ?= build/signoff/lsu_tile
IR_TOP_NETS ?= VDD_TILE VDD VSS
IR_TILE_NETS ?= VDD VSS
# the specification's supply at the SS corner, the basis of the percentages
IR_REFERENCE_V ?= 0.63
# design run named on the pictures, e.g. "lsu_top_restitch_i (97a88e2)"
IR_TOP_RUN ?=
IR_TILE_RUN ?=

# KLayout's Qt needs a platform for its fonts, so the maps run under -z.
IR_KLAYOUT := QT_QPA_PLATFORM=offscreen klayout -z -r scripts/ir/ir_maps.py -rd reference=$(IR_REFERENCE_V)

.PHONY: ir-maps

ir-maps:
	@mkdir -p $(IR_MAPS_OUT) $(IR_MAPS_SMALL)
	for net in $(IR_TILE_NETS); do \
	  $(IR_KLAYOUT) -rd level=lsu_tile -rd net=$$net -rd signoff=$(IR_TILE_SIGNOFF) -rd config=signoff/lsu_tile.toml \
	    -rd run="$(IR_TILE_RUN)" -rd out=$(IR_MAPS_OUT)/ir_lsu_tile_$$net.png -rd small=$(IR_MAPS_SMALL)/ir_lsu_tile_$$net.png || exit 1; \
	done
	for net in $(IR_TOP_NETS); do \
	  $(IR_KLAYOUT) -rd level=lsu_top -rd net=$$net -rd signoff=$(IR_TOP_SIGNOFF) -rd config=signoff/lsu_top.toml \
	    -rd macro=lsu_tile -rd macro_def=$(IR_TILE_SIGNOFF)/layout/final.def \
	    -rd run="$(IR_TOP_RUN)" -rd out=$(IR_MAPS_OUT)/ir_lsu_top_$$net.png -rd small=$(IR_MAPS_SMALL)/ir_lsu_top_$$net.png || exit 1; \
	done

# The maps must fail on a voltage table without its Voltage column.
.PHONY: ir-maps-fault

ir-maps-fault:
	@mkdir -p $(IR_MAPS_OUT)/fault
	if $(IR_KLAYOUT) -rd level=lsu_tile -rd net=VDD -rd signoff=tests/cases/ir_no_voltage_column -rd config=signoff/lsu_tile.toml \
	     -rd out=$(IR_MAPS_OUT)/fault/map.png -rd small=$(IR_MAPS_OUT)/fault/small.png > $(IR_MAPS_OUT)/fault/map.log 2>&1; then \
	  echo "ir-maps drew a table without voltages"; exit 1; \
	fi
	grep 'not \[.*Voltage' $(IR_MAPS_OUT)/fault/map.log
