# Counter fetch with skewed station inputs (+test=fetch_skew)
#
# The test forces the ring stations' counter inputs by hierarchical name, which
# the sign-off bench must not do, so it is built here with FETCH_SKEW defined
# and the Verilator options of the sign-off bench build. It must pass on the
# design's RTL and fail on the station from before the two-sample check.
FETCH_SKEW_OUT ?= build/fetch_skew
FETCH_SKEW_STATION ?= rtl/top/lsu_ring_station.sv
FETCH_SKEW_UNCHECKED := tests/cases/fetch_skew/lsu_ring_station_unchecked.sv
FETCH_SKEW_JOBS ?= 2
FETCH_SKEW_BUILD_TIMEOUT ?= 20m
FETCH_SKEW_RUN_TIMEOUT ?= 5m

FETCH_SKEW_STATION_rtl = $(FETCH_SKEW_STATION)
FETCH_SKEW_STATION_unchecked = $(FETCH_SKEW_UNCHECKED)
FETCH_SKEW_BUILDS := rtl unchecked

# design.json's RTL and bench files, with the given file in place of the station
FETCH_SKEW_FILES := import json, sys; \
  design = json.load(open("design.json")); \
  files = [sys.argv[1] if name == "rtl/top/lsu_ring_station.sv" else name for name in design["files"]]; \
  print(" ".join(files + design["bench"]["files"]))

# The RTL instantiates two kit cells (the clamp AND gate and the clock gate).
# signoff writes their models from the kit's Liberty in its design check and
# keeps no copy elsewhere, so the check runs first and both builds use them.
FETCH_SKEW_MODELS := $(FETCH_SKEW_OUT)/design/design/models.sv

VERILATOR_BENCH := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
  --top-module lsu_top_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -Itb -Irtl/common -Irtl/tile -Irtl/top -I.

.PHONY: fetch-skew $(addprefix fetch-skew-build-,$(FETCH_SKEW_BUILDS))

# One build and run. Its outcome goes to result: "ran" with the bench's
# exit status, or the step that failed.
$(addprefix fetch-skew-build-,$(FETCH_SKEW_BUILDS)): fetch-skew-build-%:
	@mkdir -p $(FETCH_SKEW_OUT)/$*
	@out=$(FETCH_SKEW_OUT)/$*; \
	files=$$(python3 -c '$(FETCH_SKEW_FILES)' $(FETCH_SKEW_STATION_$*)) || { echo "design.json unread" > $$out/result; exit 0; }; \
	if ! timeout $(FETCH_SKEW_BUILD_TIMEOUT) $(VERILATOR_BENCH) -DFETCH_SKEW --Mdir $$out/obj \
	       $(FETCH_SKEW_MODELS) $$files > $$out/build.log 2>&1; then \
	  echo "verilator failed, see $$out/build.log" > $$out/result; \
	elif ! MAKEFLAGS= timeout $(FETCH_SKEW_BUILD_TIMEOUT) make -s -C $$out/obj -f Vbench.mk -j $(FETCH_SKEW_JOBS) \
	       OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > $$out/compile.log 2>&1; then \
	  echo "compile failed, see $$out/compile.log" > $$out/result; \
	else \
	  timeout $(FETCH_SKEW_RUN_TIMEOUT) prlimit --core=0 --stack=1000000000 $$out/obj/bench +verilator+seed+1 \
	    +test=fetch_skew +seed=1 +period_ns=1.25 > $$out/run.log 2>&1; \
	  echo "ran $$?" > $$out/result; \
	fi

# A run counts only when the bench exited normally after the test's summary
# line. A crash, a time-out or a missing line fails the target.
fetch-skew:
	@rm -rf $(FETCH_SKEW_OUT)
	@mkdir -p $(FETCH_SKEW_OUT)
	@signoff run signoff/lsu_top.toml --only design --out $(FETCH_SKEW_OUT)/design > $(FETCH_SKEW_OUT)/design.log 2>&1; \
	if [ ! -s $(FETCH_SKEW_MODELS) ]; then \
	  echo "fetch-skew: FAIL, no cell models from signoff, see $(FETCH_SKEW_OUT)/design.log"; exit 1; \
	fi
	@$(MAKE) --no-print-directory -j 2 $(addprefix fetch-skew-build-,$(FETCH_SKEW_BUILDS))
	@status=0; \
	for build in $(FETCH_SKEW_BUILDS); do \
	  log=$(FETCH_SKEW_OUT)/$$build/run.log; \
	  result=$$(cat $(FETCH_SKEW_OUT)/$$build/result 2>/dev/null); \
	  if [ "$$result" != "ran 0" ]; then \
	    echo "fetch-skew: FAIL, $$build build: $${result:-no result}"; status=1; \
	  elif ! grep -qs '^NOTE fetch_skew: ' $$log; then \
	    echo "fetch-skew: FAIL, $$build build: the test did not finish, see $$log"; status=1; \
	  fi; \
	done; \
	rtl=$(FETCH_SKEW_OUT)/rtl/run.log; \
	if ! grep -qsx 'BENCH PASS' $$rtl || grep -qs 'BENCH FAIL' $$rtl || grep -qsE '^%(Error|Fatal)' $$rtl; then \
	  echo "fetch-skew: FAIL, the test does not pass on the RTL, see $$rtl"; status=1; \
	fi; \
	unchecked=$(FETCH_SKEW_OUT)/unchecked/run.log; \
	if ! grep -qsx 'BENCH FAIL' $$unchecked || ! grep -qs '^ERROR .* fetch with bits cleared .* expected .* or zeros$$' $$unchecked; then \
	  echo "fetch-skew: FAIL, the test does not catch the unchecked station, see $$unchecked"; status=1; \
	fi; \
	[ $$status -eq 0 ] && echo "fetch-skew: passes on the RTL, fails on the unchecked station"; \
	exit $$status
