all: final image

include flow/flow.mk
include scripts/layout.mk
include scripts/antenna.mk
include gatesim/scan.mk
include gatesim/power.mk
include scripts/views.mk

# VERIFICATION
SIGNOFF_CONFIG := signoff/negombo_mev.toml
SIGNOFF_JOBS ?= 8

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

model:
	python3 -m unittest discover -s model

cases:
	python3 model/generate.py

# The proof runs on z3 with four processes at most. The mutant run expects every mutant of the
# accumulator to fail it.
proof:
	cd formal && sby -f -j 4 --prefix ../build/formal/accumulator accumulator.sby prove cover
	formal/mutants.sh

proof-bounded:
	cd formal && sby -f -j 4 --prefix ../build/formal/accumulator accumulator.sby bmc

early: $(FLOW_OUT)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/placed.odb --out build/signoff/early -j $(SIGNOFF_JOBS)

check-floorplan: $(FLOW_OUT)/placed.odb
	openroad -python -no_splash scripts/check_floorplan.py $(FLOW_OUT)/placed.odb flow

test-check-floorplan: $(FLOW_OUT)/placed.odb
	tests/test_check_floorplan.sh $(FLOW_OUT)/placed.odb

ci:
	scripts/run_ci.sh

# SIGN-OFF
# The signoff command on the final layout, then the project's own checks on it. Each own check
# has a -negative target that shows it failing on a bad input.
signoff: final
	scripts/run_signoff.sh

signoff-negative: final
	$(MAKE) gatesim-scan-negative gatesim-reset-negative gatesim-swoff-negative gatesim-mbist-negative \
	  layout-checks-negative layout-antenna-strict-negative views-negative

.PHONY: all signoff signoff-negative bench function model cases proof proof-bounded early check-floorplan test-check-floorplan ci
