# Flat timing of lsu_top with its eight tiles, and the clock arrivals at every
# register of both levels, in OpenSTA on the final netlists and SPEF.
#
#   make flat-timing         every mode at SS and FF, build/flat/summary.txt
#   make clock-report        arrivals at SS and FF, build/flat/clock_tree.txt
#   make flat-timing-fault   both scripts on broken inputs, passing only when they fail
#
# FLAT_DEVELOPMENT=1 lets the top go without its SPEF (TOP_SPEF=) or with
# one estimated from placement. Such a run writes its reports and then fails.
FLAT_OUT ?= build/flat
FLAT_JOBS ?= 2
TILE_DB ?= build/lsu_tile/6_final.odb
TOP_DB ?= build/lsu_top/6_top_final.odb
TILE_NETLIST ?= build/handoff/lsu_tile/lsu_tile.v
TOP_NETLIST ?= build/handoff/lsu_top/lsu_top.v
TILE_SPEF ?= build/lsu_tile/6_final.spef
TOP_SPEF ?= build/lsu_top/6_top_final.spef
FLAT_TILE_ABSTRACT ?= build/lsu_tile/abstract
FLAT_TOP_REPORT ?= build/lsu_top/reports/6_top_final.txt
FLAT_TILE_REPORT ?= build/signoff/lsu_tile/report.json
FLAT_SDC_func ?= constraints/lsu_top_func.sdc
FLAT_SDC_tiles_off ?= constraints/lsu_top_tiles_off.sdc
FLAT_SDC_shift ?= constraints/lsu_top_shift.sdc
FLAT_EXCEPTIONS ?= scripts/flat/flat_exceptions.sdc
FLAT_DEVELOPMENT ?= 0
FLAT_SPEF_COPIES ?=

FLAT_MODES := func tiles_off shift
FLAT_CORNERS := SS FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
flat_corner = $(lastword $(subst _, ,$(1)))
flat_mode = $(patsubst %_$(call flat_corner,$(1)),%,$(1))

FLAT_STA := sta -no_init -no_splash -exit
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TILE_NETLIST=$(TILE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
  TILE_SPEF=$(TILE_SPEF) TOP_SPEF=$(TOP_SPEF) FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) \
  FLAT_SPEF_COPIES="$(FLAT_SPEF_COPIES)" TILE_ABSTRACT=$(FLAT_TILE_ABSTRACT)

.PHONY: flat-timing clock-report flat-timing-fault flat-netlists

# Netlists
# A netlist that is missing or older than its database is written from it
# with the hand-off's own script.
flat-netlists:
	@for pair in $(TILE_NETLIST):$(TILE_DB) $(TOP_NETLIST):$(TOP_DB); do \
	  netlist=$${pair%%:*}; db=$${pair#*:}; \
	  if [ -f $$db ] && { [ ! -f $$netlist ] || [ $$db -nt $$netlist ]; }; then \
	    mkdir -p $$(dirname $$netlist); \
	    echo "writing $$netlist from $$db"; \
	    INPUT_DB=$$db OUTPUT_NETLIST=$$netlist openroad -no_init -no_splash -threads 1 -exit flow/scripts/netlist.tcl \
	      > $$netlist.log 2>&1 || { tail $$netlist.log; exit 1; }; \
	  elif [ ! -f $$netlist ]; then \
	    echo "FAIL missing file $$netlist, and no database $$db to write it from"; exit 1; \
	  fi; \
	done

# Sessions
# Each mode and corner is one session. Its exit status is kept beside its
# reports, so that every session runs and the summary judges them all.
flat-session-%:
	@rm -rf $(FLAT_OUT)/$*
	@mkdir -p $(FLAT_OUT)/$*
	@$(FLAT_ENV) FLAT_OUT=$(FLAT_OUT)/$* FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	  FLAT_SDC=$(FLAT_SDC_$(call flat_mode,$*)) FLAT_EXCEPTIONS=$(FLAT_EXCEPTIONS) \
	  $(FLAT_STA) scripts/flat/flat_timing.tcl > $(FLAT_OUT)/$*/log.txt 2>&1; \
	  echo $$? > $(FLAT_OUT)/$*/status
	@grep -E '^(PASS|FAIL|WARNING)' $(FLAT_OUT)/$*/log.txt | sed 's/^/$*: /' || echo "$*: no verdict"

flat-timing: flat-netlists
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/summary.txt
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS))
	FLAT_OUT=$(FLAT_OUT) FLAT_SESSIONS="$(FLAT_SESSIONS)" FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) \
	  FLAT_TOP_REPORT=$(FLAT_TOP_REPORT) FLAT_TILE_REPORT=$(FLAT_TILE_REPORT) \
	  tclsh scripts/flat/flat_summary.tcl

# Clock arrivals, in the functional mode at each corner
flat-clock-%:
	@rm -rf $(FLAT_OUT)/clock_$*
	@mkdir -p $(FLAT_OUT)/clock_$*
	@$(FLAT_ENV) FLAT_OUT=$(FLAT_OUT)/clock_$* FLAT_CORNER=$* FLAT_SDC=$(FLAT_SDC_func) \
	  $(FLAT_STA) scripts/flat/clock_tree.tcl > $(FLAT_OUT)/clock_$*/log.txt 2>&1; \
	  echo $$? > $(FLAT_OUT)/clock_$*/status
	@grep -E '^(FAIL|WARNING)' $(FLAT_OUT)/clock_$*/log.txt | sed 's/^/clock $*: /' || true

clock-report: flat-netlists
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/clock_tree.txt
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(addprefix flat-clock-,$(FLAT_CORNERS))
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  if [ -s $(FLAT_OUT)/clock_$$corner/clock_tree.txt ]; then \
	    cat $(FLAT_OUT)/clock_$$corner/clock_tree.txt; echo; \
	  fi; \
	  if [ "$$(cat $(FLAT_OUT)/clock_$$corner/status 2>/dev/null)" != 0 ] || [ ! -s $(FLAT_OUT)/clock_$$corner/clock_tree.txt ]; then \
	    grep -h '^FAIL' $(FLAT_OUT)/clock_$$corner/log.txt 2>/dev/null; \
	    echo "FAIL clock arrivals at $$corner, see $(FLAT_OUT)/clock_$$corner/log.txt"; status=1; \
	  fi; \
	done > $(FLAT_OUT)/clock_tree.txt; \
	if [ $(FLAT_DEVELOPMENT) = 1 ]; then echo "FAIL development run, not a sign-off result" >> $(FLAT_OUT)/clock_tree.txt; status=1; fi; \
	cat $(FLAT_OUT)/clock_tree.txt; exit $$status

# Faults
# A netlist that is missing, a top SPEF estimated from placement outside a
# development run, one tile copy without its SPEF, a functional clock 20%
# faster than the specification, one tile clocked 100 ps late, and a slew
# limit of 150 ps on the whole design. Each must
# stop its script with its own message.
FLAT_FAULT_OUT := $(FLAT_OUT)/fault
FLAT_FAULT_COPIES := u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6

.PHONY: flat-fault-copy flat-fault-clock flat-fault-offset flat-fault-slew

flat-timing-fault: flat-netlists
	@rm -rf $(FLAT_FAULT_OUT)
	@mkdir -p $(FLAT_FAULT_OUT)
	$(MAKE) --no-print-directory FLAT_OUT=$(FLAT_FAULT_OUT)/missing TOP_NETLIST=$(FLAT_FAULT_OUT)/absent.v flat-session-func_SS
	grep -q "^FAIL TOP_NETLIST: missing file $(FLAT_FAULT_OUT)/absent.v" $(FLAT_FAULT_OUT)/missing/func_SS/log.txt
	printf '*SPEF "ieee 1481-1999"\n*DESIGN "lsu_top"\n*DATE "11:11:11 Fri 11 11, 1111"\n' > $(FLAT_FAULT_OUT)/estimated.spef
	$(MAKE) --no-print-directory FLAT_OUT=$(FLAT_FAULT_OUT)/estimated FLAT_DEVELOPMENT=0 TOP_SPEF=$(FLAT_FAULT_OUT)/estimated.spef flat-session-func_SS
	grep -q "^FAIL .*estimated.spef holds parasitics estimated from placement" $(FLAT_FAULT_OUT)/estimated/func_SS/log.txt
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) flat-fault-copy flat-fault-clock flat-fault-slew
	$(MAKE) --no-print-directory flat-fault-offset
	grep -q "^FAIL core_clk at SS: tiles' mean arrival beyond 30.0 ps of the top's: u_tile_3 +" $(FLAT_FAULT_OUT)/offset/clock_SS/log.txt
	grep -q "^FAIL annotation: .* drivers with loads lack parasitics" $(FLAT_FAULT_OUT)/copy/clock_SS/log.txt
	grep -q "u_tile_7/" $(FLAT_FAULT_OUT)/copy/clock_SS/log.txt
	grep -q "^FAIL func SS: setup WNS -" $(FLAT_FAULT_OUT)/clock/func_SS/log.txt
	grep -q "^FAIL func SS: [0-9]* pins over their slew limit" $(FLAT_FAULT_OUT)/slew/func_SS/log.txt
	@echo "flat-timing-fault: all six faults stopped their scripts"

flat-fault-copy:
	$(MAKE) --no-print-directory FLAT_OUT=$(FLAT_FAULT_OUT)/copy FLAT_SPEF_COPIES="$(FLAT_FAULT_COPIES)" flat-clock-SS

flat-fault-clock:
	$(MAKE) --no-print-directory FLAT_OUT=$(FLAT_FAULT_OUT)/clock FLAT_SDC_func=tests/cases/flat_func_fast_clock.sdc flat-session-func_SS
flat-fault-slew:
	$(MAKE) --no-print-directory FLAT_OUT=$(FLAT_FAULT_OUT)/slew FLAT_SDC_func=tests/cases/flat_func_tight_slew.sdc flat-session-func_SS
flat-fault-offset:
	$(MAKE) --no-print-directory FLAT_OUT=$(FLAT_FAULT_OUT)/offset FLAT_SDC_func=tests/cases/flat_func_late_tile_clock.sdc flat-clock-SS
