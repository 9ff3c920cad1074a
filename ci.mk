# Continuous integration. `make ci` is the project's test command: the function
# checks of both levels run beside the tile's flow through placement, then the
# early constraint checks of both levels and the tile's floorplan check.
CI_OUT := build/ci
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-flow ci-early ci-floorplan

ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	$(MAKE) -j 3 --output-sync=target ci-function ci-flow
	$(MAKE) ci-early ci-floorplan
	@echo "ci: 7 passed, 0 failed"

ci-function:
	signoff run signoff/lsu_tile.toml --only $(SIGNOFF_FUNCTION) -j 3 --out $(CI_OUT)/tile_function
	signoff run signoff/lsu_top.toml --only $(SIGNOFF_FUNCTION) -j 4 --out $(CI_OUT)/top_function

# The stages of one level share their files, so they are made one at a time.
ci-flow:
	$(MAKE) -j1 tile-abstract THREADS=6
	$(MAKE) -j1 top-synth TOP_BUILD=build/lsu_top THREADS=2

ci-early:
	signoff run signoff/lsu_tile.toml --early build/lsu_tile/3_place.odb -j 4 --out $(CI_OUT)/tile_early
	signoff run signoff/lsu_top.toml --early build/lsu_top/1_synth.v -j 4 --out $(CI_OUT)/top_early

# The floorplan check must pass on the placed tile and fail on a copy with one
# east pin moved to the west edge, and on one without its north pin band.
ci-floorplan:
	$(MAKE) tile-check_floorplan
	DB=build/lsu_tile/3_place.odb OUTPUT_DB=$(CI_OUT)/misplaced_pin.odb \
	  openroad -no_init -no_splash -exit tests/faults/misplace_tile_pin.tcl
	if DB=$(CI_OUT)/misplaced_pin.odb openroad -no_init -no_splash -exit \
	     scripts/check_lsu_tile_floorplan.tcl > $(CI_OUT)/misplaced_pin.log 2>&1; then \
	  echo "floorplan check passed a tile with a pin on the wrong edge"; exit 1; \
	fi
	grep "FAIL pin out_valid.* on the west edge" $(CI_OUT)/misplaced_pin.log
	DB=build/lsu_tile/3_place.odb OUTPUT_DB=$(CI_OUT)/no_pin_band.odb \
	  openroad -no_init -no_splash -exit tests/faults/drop_pin_band.tcl
	if DB=$(CI_OUT)/no_pin_band.odb openroad -no_init -no_splash -exit \
	     scripts/check_lsu_tile_floorplan.tcl > $(CI_OUT)/no_pin_band.log 2>&1; then \
	  echo "floorplan check passed a tile without its north pin band"; exit 1; \
	fi
	grep "FAIL pin band obstruction M6 .* is missing" $(CI_OUT)/no_pin_band.log
