ODB ?= build/flow/final/negombo_mev.odb
GDS ?= build/flow/final/negombo_mev.gds
SIGNOFF_OUT ?= build/signoff/negombo_mev
LAYOUT_OUT ?= build/layout-checks

LAYOUT_CHECK := scripts/check_layout.py
LAYOUT_ODB_CHECK := openroad -python -no_splash $(LAYOUT_CHECK)
LAYOUT_TIMEOUT := timeout 900

# CLOCK SLEW SESSIONS
# One session for each corner and mode. SLEW_PARASITICS=placement serves a database without
# signal wires, and its figures are estimates.
SLEW_CORNERS := slow fast
SLEW_MODES := func func_swoff scan_shift
SLEW_SDC ?= constraints/negombo_mev_%.sdc
SLEW_PARASITICS ?= extract
SLEW_RUNS := $(foreach corner,$(SLEW_CORNERS),$(foreach mode,$(SLEW_MODES),$(corner)_$(mode)))

layout-ir:
	python3 $(LAYOUT_CHECK) ir $(SIGNOFF_OUT)

# The grid is solved at 1.25 times sign-off's power over the clear window, and the GUI draws
# the drop maps offscreen.
IR_SEGMENTS_OUT ?= $(LAYOUT_OUT)/ir_segments

layout-ir-segments:
	@rm -rf $(IR_SEGMENTS_OUT)
	@mkdir -p $(IR_SEGMENTS_OUT)
	@IR_ODB=$(ODB) IR_POWER=$(SIGNOFF_OUT)/power/instances.tsv IR_SCALE=1.25 IR_OUT=$(IR_SEGMENTS_OUT) \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_TIMEOUT) openroad -no_init -no_splash -threads 2 -gui -exit \
	  scripts/ir_segments.tcl > $(IR_SEGMENTS_OUT)/ir_segments.log 2>&1 \
	  || { tail -3 $(IR_SEGMENTS_OUT)/ir_segments.log; echo "FAIL ir-segments: the grid analysis did not finish"; exit 1; }
	python3 $(LAYOUT_CHECK) ir-segments $(IR_SEGMENTS_OUT)

layout-tm2:
	$(LAYOUT_TIMEOUT) $(PYTHON_EXE) $(LAYOUT_CHECK) tm2 $(GDS)

layout-util:
	$(LAYOUT_TIMEOUT) $(LAYOUT_ODB_CHECK) util $(ODB)

layout-pins:
	$(LAYOUT_TIMEOUT) $(LAYOUT_ODB_CHECK) pins $(ODB)

layout-slew:
	@rm -rf $(LAYOUT_OUT)/slew
	@mkdir -p $(LAYOUT_OUT)/slew
	@test -f $(ODB) || { echo "FAIL slew: no database at $(ODB)"; exit 1; }
	@failed=""; \
	for run in $(SLEW_RUNS); do \
	  corner=$${run%%_*}; mode=$${run#*_}; \
	  if SLEW_ODB=$(ODB) SLEW_CORNER=$$corner SLEW_MODE=$$mode SLEW_SDC=$(subst %,$$mode,$(SLEW_SDC)) \
	      SLEW_PARASITICS=$(SLEW_PARASITICS) SLEW_OUT=$(LAYOUT_OUT)/slew/$$run \
	      $(LAYOUT_TIMEOUT) openroad -no_init -no_splash -threads 4 -exit scripts/clock_slew.tcl \
	      > $(LAYOUT_OUT)/slew/$$run.log 2>&1; then \
	    tail -1 $(LAYOUT_OUT)/slew/$$run.log; \
	  else \
	    grep -m3 "Error\|ERROR" $(LAYOUT_OUT)/slew/$$run.log; failed="$$failed $$run"; \
	  fi; \
	done; \
	python3 $(LAYOUT_CHECK) slew $(LAYOUT_OUT)/slew $(SLEW_RUNS) || exit 1; \
	if [ -n "$$failed" ]; then echo "FAIL slew: sessions failed:$$failed"; exit 1; fi

layout-checks: layout-ir layout-ir-segments layout-tm2 layout-util layout-pins layout-slew

# Every check must fail on a bad input of its own, built here from the inputs above.
layout-checks-negative:
	ODB=$(ODB) SIGNOFF_OUT=$(SIGNOFF_OUT) SLEW_PARASITICS=$(SLEW_PARASITICS) LAYOUT_OUT=$(LAYOUT_OUT) \
	  tests/test_check_layout.sh

.PHONY: layout-ir layout-ir-segments layout-tm2 layout-util layout-pins layout-slew layout-checks layout-checks-negative
