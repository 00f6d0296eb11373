DESIGN := negombo_mev
HIT_BUFFER_DEPTH ?=
CLOCK_PERIOD_PS := 8000
RTL_FILES ?= $(shell jq -r '.files[]' design.json 2>/dev/null)
SDC_FILES ?= constraints/negombo_mev_func.sdc
MODES := func func_swoff scan_shift
MODE_SDC ?= constraints/$(DESIGN)_%.sdc
FLOW_OUT ?= build/flow
THREADS := 4
ROUTE_THREADS := 8
ROUTE_ITERATIONS ?= 64

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTER := RM_IHPSG13_2P_512x32_c2_bm_bist
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

export DESIGN HIT_BUFFER_DEPTH CLOCK_PERIOD_PS RTL_FILES SDC_FILES FLOW_OUT THREADS ROUTE_THREADS ROUTE_ITERATIONS
export PLATFORM_DIR SRAM_DIR SRAM_MASTER DONT_USE
export FLOW_DIR := flow
export TMPDIR := /tmp

PYTHON_EXE ?= python3
YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

# STAGE INPUTS
# A stage runs again only when the content of one of its inputs, or a setting it reads, changes:
# its stamp holds their checksums and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SETTINGS := $(DESIGN) $(PLATFORM_DIR) $(SRAM_DIR) $(SRAM_MASTER) $(DONT_USE) $(SDC_FILES)
SDC_INPUTS := $(sort $(SDC_FILES) $(wildcard constraints/*.sdc) $(foreach mode,$(MODES),$(subst %,$(mode),$(MODE_SDC))))

$(FLOW_OUT)/synth/synth.inputs: flow/synth.tcl $(RTL_FILES) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SETTINGS) $(HIT_BUFFER_DEPTH) $(CLOCK_PERIOD_PS))
$(FLOW_OUT)/floorplan.inputs: flow/setup.tcl flow/floorplan.tcl $(FLOW_OUT)/synth/$(DESIGN).v $(SDC_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SETTINGS))
$(FLOW_OUT)/pdn.inputs: flow/setup.tcl flow/pdn.tcl $(FLOW_OUT)/floorplan.odb $(SDC_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SETTINGS))
$(FLOW_OUT)/global.inputs: flow/setup.tcl flow/global.tcl $(FLOW_OUT)/pdn.odb $(SDC_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SETTINGS))
$(FLOW_OUT)/placed.inputs: flow/setup.tcl flow/place.tcl $(FLOW_OUT)/global.odb $(SDC_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SETTINGS))
$(FLOW_OUT)/clock.inputs: flow/setup.tcl flow/clock.tcl $(FLOW_OUT)/placed.odb $(SDC_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SETTINGS))
$(FLOW_OUT)/route.inputs: flow/setup.tcl flow/route.tcl $(FLOW_OUT)/clock.odb $(SDC_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SETTINGS) $(ROUTE_THREADS) $(ROUTE_ITERATIONS))
$(FLOW_OUT)/eco.inputs: flow/setup.tcl flow/eco.tcl flow/eco_round.tcl $(FLOW_OUT)/route.odb $(SDC_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SETTINGS) $(ROUTE_THREADS) $(ROUTE_ITERATIONS))
$(FLOW_OUT)/final.inputs: flow/setup.tcl flow/final.tcl flow/stream.py $(FLOW_OUT)/eco.odb $(SDC_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SETTINGS))
$(FLOW_OUT)/checks.inputs: flow/setup.tcl flow/checks.tcl $(FLOW_OUT)/global.odb $(SDC_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SETTINGS) $(MODES) $(MODE_SDC))
$(FLOW_OUT)/image.inputs: flow/image.tcl $(FLOW_OUT)/final/$(DESIGN).gds FORCE
	$(call stamp,$(filter-out FORCE,$^),)

FORCE:
.PHONY: FORCE

# STAGES
$(FLOW_OUT)/synth/$(DESIGN).v: $(FLOW_OUT)/synth/synth.inputs
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none"; exit 1; }
	$(YOSYS) -c flow/synth.tcl > $(FLOW_OUT)/synth/synth.log 2>&1 || { tail -20 $(FLOW_OUT)/synth/synth.log; exit 1; }

$(FLOW_OUT)/%.odb: $(FLOW_OUT)/%.inputs
	$(OPENROAD) flow/$(if $(filter placed,$*),place,$*).tcl > $(FLOW_OUT)/$*.log 2>&1 \
	  || { tail -30 $(FLOW_OUT)/$*.log; exit 1; }

# The final stage writes the database, DEF and netlists, and then streams the GDS.
$(FLOW_OUT)/final/$(DESIGN).gds: $(FLOW_OUT)/final.inputs
	$(OPENROAD) flow/final.tcl > $(FLOW_OUT)/final.log 2>&1 || { tail -30 $(FLOW_OUT)/final.log; exit 1; }
	$(PYTHON_EXE) flow/stream.py > $(FLOW_OUT)/stream.log 2>&1 || { tail -30 $(FLOW_OUT)/stream.log; exit 1; }

# Each mode's constraints are checked in a session of their own, and every mode is checked
# before the target fails.
$(FLOW_OUT)/checks.ok: $(FLOW_OUT)/checks.inputs
	@rm -f $@
	@failed=""; \
	for mode in $(MODES); do \
	  if CHECK_MODE=$$mode CHECK_SDC="$(subst %,$$mode,$(MODE_SDC))" $(OPENROAD) flow/checks.tcl \
	      > $(FLOW_OUT)/checks_$$mode.log 2>&1; then \
	    tail -1 $(FLOW_OUT)/checks_$$mode.log; \
	  else \
	    grep -A3 "^FAIL\|Error" $(FLOW_OUT)/checks_$$mode.log | head -20; \
	    failed="$$failed $$mode"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "flow checks failed in:$$failed"; exit 1; fi
	touch $@

# The checks must fail on a constraint that matches nothing and on a broken layout.
flow-ci-negative: $(FLOW_OUT)/global.odb
	@mkdir -p $(FLOW_OUT)/broken
	@if CHECK_MODE=unmatched CHECK_SDC=tests/cases/flow/unmatched.sdc $(OPENROAD) flow/checks.tcl \
	    > $(FLOW_OUT)/broken/unmatched.log 2>&1; then echo "checks passed a constraint that matches nothing"; exit 1; fi
	@grep "^FAIL" $(FLOW_OUT)/broken/unmatched.log
	@if CHECK_MODE=unclocked CHECK_SDC=tests/cases/flow/no_ring_clock.sdc $(OPENROAD) flow/checks.tcl \
	    > $(FLOW_OUT)/broken/unclocked.log 2>&1; then echo "checks passed unconstrained endpoints"; exit 1; fi
	@grep -m1 -A2 "^FAIL.*check_setup" $(FLOW_OUT)/broken/unclocked.log
	BROKEN_OUT=$(FLOW_OUT)/broken $(OPENROAD) tests/cases/flow/broken_layout.tcl > $(FLOW_OUT)/broken/break.log 2>&1
	@if FLOW_OUT=$(FLOW_OUT)/broken CHECK_MODE=func CHECK_SDC=$(SDC_FILES) $(OPENROAD) flow/checks.tcl \
	    > $(FLOW_OUT)/broken/layout.log 2>&1; then echo "checks passed a broken layout"; exit 1; fi
	@grep "^FAIL" $(FLOW_OUT)/broken/layout.log

$(FLOW_OUT)/final.png: $(FLOW_OUT)/image.inputs
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -gui -exit flow/image.tcl \
	  > $(FLOW_OUT)/image.log 2>&1 || { tail -20 $(FLOW_OUT)/image.log; exit 1; }

.PRECIOUS: $(FLOW_OUT)/%.inputs $(FLOW_OUT)/%.odb $(FLOW_OUT)/final/$(DESIGN).gds

# TARGETS
synth: $(FLOW_OUT)/synth/$(DESIGN).v
floorplan: $(FLOW_OUT)/floorplan.odb
pdn: $(FLOW_OUT)/pdn.odb
global: $(FLOW_OUT)/global.odb
place: $(FLOW_OUT)/placed.odb
image: $(FLOW_OUT)/final.png
clock: $(FLOW_OUT)/clock.odb
route: $(FLOW_OUT)/route.odb
eco: $(FLOW_OUT)/eco.odb
final: $(FLOW_OUT)/final/$(DESIGN).gds
flow-ci: $(FLOW_OUT)/checks.ok

.PHONY: synth floorplan pdn global place image clock route eco final flow-ci flow-ci-negative
