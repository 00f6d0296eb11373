# HAND-OFF VIEWS
# The views are made from the final database in FLOW_OUT as it stands. Where there is none, the
# flow runs first.
VIEWS_OUT ?= build/views
VIEWS_FINAL := $(FLOW_OUT)/final
VIEWS_WORK := $(VIEWS_OUT)/work
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func func_swoff scan_shift
VIEWS_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
VIEWS_CHECK := scripts/check_views.py
VIEWS_SETUP := flow/views_setup.tcl $(VIEWS_FINAL)/$(DESIGN).odb
export VIEWS_OUT

VIEWS_LAYOUT := $(VIEWS_OUT)/$(DESIGN).lef $(VIEWS_OUT)/$(DESIGN).v $(VIEWS_OUT)/$(DESIGN)_pg.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(DESIGN)_$(corner).spef)
VIEWS_FILES := $(VIEWS_OUT)/$(DESIGN).gds $(VIEWS_OUT)/$(DESIGN).upf $(VIEWS_LAYOUT) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/$(DESIGN)_$(mode).sdc)

views: $(if $(wildcard $(VIEWS_FINAL)/$(DESIGN).odb),,final)
	@$(MAKE) --no-print-directory views-files
	@$(MAKE) --no-print-directory views-check

views-files: $(VIEWS_FILES)

# GDS, ABSTRACT, NETLISTS AND PARASITICS
# The final stage streams the GDS after it writes the database, so a GDS older than the database
# is from an earlier run.
$(VIEWS_OUT)/$(DESIGN).gds: $(VIEWS_FINAL)/$(DESIGN).odb
	@mkdir -p $(@D)
	@test $(VIEWS_FINAL)/$(DESIGN).gds -nt $< || { echo "FAIL views: $(VIEWS_FINAL)/$(DESIGN).gds is older than $<"; exit 1; }
	cp $(VIEWS_FINAL)/$(DESIGN).gds $@

$(VIEWS_OUT)/$(DESIGN).upf: upf/$(DESIGN).upf
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_LAYOUT) &: flow/views_layout.tcl $(VIEWS_SETUP)
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_OPENROAD) flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 || { tail -20 $(VIEWS_WORK)/layout.log; exit 1; }

# CONSTRAINTS
# Each mode's constraints are written with every corner loaded. The Liberty views take the
# functional constraints of their own corner, without driving cells.
$(VIEWS_OUT)/$(DESIGN)_%.sdc: flow/views_sdc.tcl $(VIEWS_LAYOUT) $(SDC_INPUTS)
	VIEWS_MODE=$* VIEWS_SDC=constraints/$(DESIGN)_$*.sdc \
	  $(VIEWS_OPENROAD) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

$(VIEWS_WORK)/model_%.sdc: flow/views_corner.tcl $(VIEWS_LAYOUT) $(SDC_INPUTS)
	VIEWS_CORNER=$* VIEWS_SDC=constraints/$(DESIGN)_func.sdc \
	  $(VIEWS_OPENROAD) flow/views_corner.tcl > $(VIEWS_WORK)/corner_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/corner_$*.log; exit 1; }

# LIBERTY
$(VIEWS_OUT)/$(DESIGN)_%.lib: $(VIEWS_WORK)/model_%.sdc flow/views_liberty.tcl
	VIEWS_CORNER=$* VIEWS_MODEL_SDC=$< VIEWS_LIBERTY=$@ VIEWS_PORTS=$(VIEWS_WORK)/ports_$*.tsv \
	  $(VIEWS_OPENROAD) flow/views_liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/liberty_$*.log; exit 1; }

.PRECIOUS: $(VIEWS_WORK)/model_%.sdc

# CHECKS
# The abstract against the database, and each Liberty view against the design timed at its
# corner and the port budgets of the functional mode.
views-check:
	@failed=""; \
	openroad -python -no_splash $(VIEWS_CHECK) lef $(VIEWS_OUT)/$(DESIGN).lef $(VIEWS_FINAL)/$(DESIGN).odb \
	  > $(VIEWS_WORK)/check_lef.log 2>&1 || failed="$$failed lef"; \
	grep -E "^(PASS|MISS|SKIP|INFO|FAIL)" $(VIEWS_WORK)/check_lef.log; \
	for corner in $(VIEWS_CORNERS); do \
	  python3 $(VIEWS_CHECK) liberty $(VIEWS_OUT)/$(DESIGN)_$$corner.lib --corner $$corner \
	    --lef $(VIEWS_OUT)/$(DESIGN).lef --sdc $(VIEWS_WORK)/model_$$corner.sdc \
	    --ports $(VIEWS_WORK)/ports_$$corner.tsv --config $(SIGNOFF_CONFIG) \
	    > $(VIEWS_WORK)/check_$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  grep -E "^(PASS|MISS|SKIP|INFO|FAIL)" $(VIEWS_WORK)/check_$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL views-check:$$failed"; exit 1; fi

# Each check must fail on bad inputs of its own: an abstract with a moved pin, a pin on another
# layer, missing taps or a blocked TopMetal2, and Liberty views from the wrong corner, written
# with two corners loaded or with the clock's driving cell, or with an arc taken out.
VIEWS_NEGATIVE := $(VIEWS_WORK)/negative
VIEWS_CASES := tests/cases/views
VIEWS_FAST := fast_1p32V_m40C

views-negative: views-files
	@rm -rf $(VIEWS_NEGATIVE)
	@mkdir -p $(VIEWS_NEGATIVE)
	python3 $(VIEWS_CASES)/break_lef.py $(VIEWS_OUT)/$(DESIGN).lef $(VIEWS_NEGATIVE)
	cp $(VIEWS_WORK)/$(DESIGN).abstract.lef $(VIEWS_NEGATIVE)/blocked_top.lef
	python3 $(VIEWS_CASES)/break_liberty.py $(VIEWS_OUT)/$(DESIGN)_$(VIEWS_FAST).lib $(VIEWS_NEGATIVE)
	cp $(VIEWS_OUT)/$(DESIGN)_slow_1p08V_125C.lib $(VIEWS_NEGATIVE)/slow_as_fast.lib
	VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_$(VIEWS_FAST).sdc VIEWS_LIBERTY=$(VIEWS_NEGATIVE)/two_corners.lib \
	  $(VIEWS_OPENROAD) $(VIEWS_CASES)/two_corners.tcl > $(VIEWS_NEGATIVE)/two_corners.log 2>&1
	VIEWS_CORNER=$(VIEWS_FAST) VIEWS_MODEL_SDC=$(VIEWS_WORK)/func_$(VIEWS_FAST).sdc \
	  VIEWS_LIBERTY=$(VIEWS_NEGATIVE)/clock_driver.lib VIEWS_PORTS=$(VIEWS_NEGATIVE)/clock_driver.tsv \
	  $(VIEWS_OPENROAD) flow/views_liberty.tcl > $(VIEWS_NEGATIVE)/clock_driver.log 2>&1
	@failed=0; \
	for case in moved_pin:pin+places wrong_layer:pin+layers no_switched_taps:taps+VDD_SW blocked_top:top+layer; do \
	  name=$${case%%:*}; item=$$(echo $${case#*:} | tr + ' '); \
	  openroad -python -no_splash $(VIEWS_CHECK) lef $(VIEWS_NEGATIVE)/$$name.lef $(VIEWS_FINAL)/$(DESIGN).odb \
	    > $(VIEWS_NEGATIVE)/$$name.check 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^MISS  $$item " $(VIEWS_NEGATIVE)/$$name.check; then \
	    echo "PASS  $$name.lef fails the abstract check at '$$item': $$(sed -n "s/^MISS  $$item *//p" $(VIEWS_NEGATIVE)/$$name.check)"; \
	  else \
	    echo "FAIL  $$name.lef: exit $$status, no miss at '$$item'"; failed=1; \
	  fi; \
	done; \
	for case in slow_as_fast:corner two_corners:output+setup clock_driver:input+setup no_setup_arc:arcs; do \
	  name=$${case%%:*}; item=$$(echo $${case#*:} | tr + ' '); \
	  python3 $(VIEWS_CHECK) liberty $(VIEWS_NEGATIVE)/$$name.lib --corner $(VIEWS_FAST) \
	    --lef $(VIEWS_OUT)/$(DESIGN).lef --sdc $(VIEWS_WORK)/model_$(VIEWS_FAST).sdc \
	    --ports $(VIEWS_WORK)/ports_$(VIEWS_FAST).tsv --config $(SIGNOFF_CONFIG) > $(VIEWS_NEGATIVE)/$$name.check 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^MISS  $$item " $(VIEWS_NEGATIVE)/$$name.check; then \
	    echo "PASS  $$name.lib fails the Liberty check at '$$item': $$(sed -n "s/^MISS  $$item *//p" $(VIEWS_NEGATIVE)/$$name.check)"; \
	  else \
	    echo "FAIL  $$name.lib: exit $$status, no miss at '$$item'"; failed=1; \
	  fi; \
	done; \
	exit $$failed

.PHONY: views views-files views-check views-negative
