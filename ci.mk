# Continuous integration. `make ci` is the project's test command: the function
# checks of both levels and the fetch_skew test run beside the tile's flow
# through placement, then the early constraint checks of both levels, the
# tile's floorplan check and the faults of the abstract's patch reader and
# the GDS pin drawing.
CI_OUT := build/ci
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-flow ci-early ci-floorplan ci-floorplan-checks ci-count

# Every step leaves PASS or FAIL in CI_OUT/NAME.result, and the last line of
# make ci counts those records. The groups are made with -k and their errors
# ignored, so that a failed step does not keep the independent ones from running.
CI_STEPS := tile-function top-function fetch-skew tile-flow top-synth tile-early top-early floorplan pin-bands-fault

ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	-$(MAKE) -k -j 3 --output-sync=target ci-function ci-flow
	-$(MAKE) -k ci-early ci-floorplan
	@$(MAKE) --no-print-directory ci-count

# ci_step NAME: run the step and record its result. A step is not run, and
# fails, when a step that it needs has recorded FAIL.
define ci_step
	@mkdir -p $(CI_OUT)
	@blocked=; \
	for need in $(CI_NEEDS_$(1)); do \
	  grep -qs '^FAIL' $(CI_OUT)/$$need.result && blocked="$$blocked $$need"; \
	done; \
	if [ -n "$$blocked" ]; then \
	  echo "$(1): not run, because$$blocked failed"; result=FAIL; \
	else \
	  echo '$(CI_STEP_$(1))'; \
	  if ( $(CI_STEP_$(1)) ); then result=PASS; else result=FAIL; fi; \
	fi; \
	echo "$$result $(1)" | tee $(CI_OUT)/$(1).result
endef

# ci_verdict NAMES: fail the group when one of its steps did not pass
define ci_verdict
	@for step in $(1); do grep -qs '^PASS' $(CI_OUT)/$$step.result || exit 1; done
endef

CI_STEP_tile-function = signoff run signoff/lsu_tile.toml --only $(SIGNOFF_FUNCTION) -j 3 --out $(CI_OUT)/tile_function
CI_STEP_top-function = signoff run signoff/lsu_top.toml --only $(SIGNOFF_FUNCTION) -j 4 --out $(CI_OUT)/top_function
CI_STEP_fetch-skew = $(MAKE) --no-print-directory fetch-skew

ci-function:
	$(call ci_step,tile-function)
	$(call ci_step,top-function)
	$(call ci_step,fetch-skew)
	$(call ci_verdict,tile-function top-function fetch-skew)

# The stages of one level share their files, so they are made one at a time.
CI_STEP_tile-flow = $(MAKE) -j1 tile-abstract THREADS=6
CI_STEP_top-synth = $(MAKE) -j1 top-synth TOP_BUILD=build/lsu_top THREADS=2

ci-flow:
	$(call ci_step,tile-flow)
	$(call ci_step,top-synth)
	$(call ci_verdict,tile-flow top-synth)

CI_STEP_tile-early = signoff run signoff/lsu_tile.toml --early build/lsu_tile/3_place.odb -j 4 --out $(CI_OUT)/tile_early
CI_NEEDS_tile-early := tile-flow
CI_STEP_top-early = signoff run signoff/lsu_top.toml --early build/lsu_top/1_synth.v -j 4 --out $(CI_OUT)/top_early
CI_NEEDS_top-early := top-synth

ci-early:
	$(call ci_step,tile-early)
	$(call ci_step,top-early)
	$(call ci_verdict,tile-early top-early)

CI_STEP_floorplan = $(MAKE) --no-print-directory ci-floorplan-checks
CI_NEEDS_floorplan := tile-flow

CI_STEP_pin-bands-fault = $(MAKE) --no-print-directory pin-bands-fault

ci-floorplan:
	$(call ci_step,floorplan)
	$(call ci_step,pin-bands-fault)
	$(call ci_verdict,floorplan pin-bands-fault)

# The floorplan check must pass on the placed tile and fail on a copy with one
# east pin moved to the west edge, and on one without its north pin band.
ci-floorplan-checks:
	$(MAKE) tile-check_floorplan
	DB=build/lsu_tile/3_place.odb OUTPUT_DB=$(CI_OUT)/misplaced_pin.odb \
	  openroad -no_init -no_splash -exit tests/cases/misplace_tile_pin.tcl
	if DB=$(CI_OUT)/misplaced_pin.odb openroad -no_init -no_splash -exit \
	     scripts/check_lsu_tile_floorplan.tcl > $(CI_OUT)/misplaced_pin.log 2>&1; then \
	  echo "floorplan check passed a tile with a pin on the wrong edge"; exit 1; \
	fi
	grep "FAIL pin out_valid.* on the west edge" $(CI_OUT)/misplaced_pin.log
	DB=build/lsu_tile/3_place.odb OUTPUT_DB=$(CI_OUT)/no_pin_band.odb \
	  openroad -no_init -no_splash -exit tests/cases/drop_pin_band.tcl
	if DB=$(CI_OUT)/no_pin_band.odb openroad -no_init -no_splash -exit \
	     scripts/check_lsu_tile_floorplan.tcl > $(CI_OUT)/no_pin_band.log 2>&1; then \
	  echo "floorplan check passed a tile without its north pin band"; exit 1; \
	fi
	grep "FAIL pin band obstruction M6 .* is missing" $(CI_OUT)/no_pin_band.log

# Result line. A step without a record, or with one that does not read PASS
# or FAIL, counts as failed. tests/cases/ci_one_failed holds the records of a
# run in which only top-early failed, so make ci-count with CI_OUT set to that
# folder must print "ci: 8 passed, 1 failed" and fail.
ci-count:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  case "$$(cat $(CI_OUT)/$$step.result 2>/dev/null)" in \
	    "PASS $$step") passed=$$((passed + 1)) ;; \
	    "FAIL $$step") failed=$$((failed + 1)) ;; \
	    *) echo "$$step: no PASS or FAIL record in $(CI_OUT)"; failed=$$((failed + 1)) ;; \
	  esac; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
