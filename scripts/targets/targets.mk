# Targets of the specification that sign-off does not measure
TILE_DB ?= build/lsu_tile/6_final.odb
TOP_DB ?= build/lsu_top/6_top_final.odb
TILE_SIGNOFF ?= build/signoff/lsu_tile
TOP_SIGNOFF ?= build/signoff/lsu_top
TARGETS_OUT ?= build/targets
PYTHON_EXE ?= python3

TARGETS_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
TARGETS_ENV = TILE_DB=$(TILE_DB) TOP_DB=$(TOP_DB) TILE_SIGNOFF=$(TILE_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) PYTHON_EXE=$(PYTHON_EXE)
FAULT_OUT := $(TARGETS_OUT)/fault

.PHONY: check-targets check-targets-fault

check-targets:
	@mkdir -p $(TARGETS_OUT)
	$(TARGETS_ENV) OUTPUT=$(TARGETS_OUT)/targets.txt $(TARGETS_OPENROAD) scripts/targets/check_targets.tcl

# The check must fail on a tile with cells swapped to SLVT past 28%, and on a
# tile whose die is made square.
check-targets-fault:
	@mkdir -p $(FAULT_OUT)
	INPUT_DB=$(TILE_DB) OUTPUT_DB=$(FAULT_OUT)/slvt.odb $(TARGETS_OPENROAD) tests/cases/targets_slvt.tcl
	if $(TARGETS_ENV) TILE_DB=$(FAULT_OUT)/slvt.odb OUTPUT=$(FAULT_OUT)/slvt.txt \
	     $(TARGETS_OPENROAD) scripts/targets/check_targets.tcl > $(FAULT_OUT)/slvt.log 2>&1; then \
	  echo "target check passed a tile with too many SLVT cells"; exit 1; \
	fi
	grep -E '^tile_slvt +FAIL ' $(FAULT_OUT)/slvt.txt
	INPUT_DB=$(TILE_DB) OUTPUT_DB=$(FAULT_OUT)/square.odb $(TARGETS_OPENROAD) tests/cases/targets_square_die.tcl
	if $(TARGETS_ENV) TILE_DB=$(FAULT_OUT)/square.odb OUTPUT=$(FAULT_OUT)/square.txt \
	     $(TARGETS_OPENROAD) scripts/targets/check_targets.tcl > $(FAULT_OUT)/square.log 2>&1; then \
	  echo "target check passed a square tile"; exit 1; \
	fi
	grep -E '^tile_aspect +FAIL +1\.000:1' $(FAULT_OUT)/square.txt

# Cells of the top by category, at the floorplan, after placement, after the
# clock tree and at the end
TOP_STAGES ?= 2_1_floorplan 3_top_place 4_top_cts 6_top_final
TOP_STAGE_DBS = $(foreach stage,$(TOP_STAGES),$(dir $(TOP_DB))$(stage).odb)

.PHONY: top-cell-breakdown top-cell-breakdown-fault

top-cell-breakdown:
	@mkdir -p $(TARGETS_OUT)
	INPUT_DB="$(TOP_STAGE_DBS)" OUTPUT=$(TARGETS_OUT)/top_cell_breakdown.txt \
	  $(TARGETS_OPENROAD) scripts/targets/top_cell_breakdown.tcl

# The breakdown must fail on a cell that no category knows.
top-cell-breakdown-fault:
	@mkdir -p $(FAULT_OUT)
	INPUT_DB=$(dir $(TOP_DB))2_1_floorplan.odb OUTPUT_DB=$(FAULT_OUT)/unnamed_buffer.odb \
	  $(TARGETS_OPENROAD) tests/cases/top_cell_unnamed_buffer.tcl
	if INPUT_DB=$(FAULT_OUT)/unnamed_buffer.odb OUTPUT=$(FAULT_OUT)/unnamed_buffer.txt \
	     $(TARGETS_OPENROAD) scripts/targets/top_cell_breakdown.tcl > $(FAULT_OUT)/unnamed_buffer.log 2>&1; then \
	  echo "cell breakdown passed a cell in no category"; exit 1; \
	fi
	grep 'spare_buffer_0' $(FAULT_OUT)/unnamed_buffer.log
