# STRICT ANTENNA RULES
# The SRAM's abstract carries no antenna figures, so the router's check passes nets at its pins
# that can break the rule in the GDS. The kit's antenna deck misses most of them too, because any
# diffusion on a net protects its gates there, even one that only a higher metal joins. The copy
# built here counts a layer's area on every gate that no diffusion reaches up to that layer, and
# judges every gate by the rules without a diode. It runs single-threaded for about a quarter of an
# hour on the final GDS.
GDS ?= build/flow/final/negombo_mev.gds
ANTENNA_TOP ?= negombo_mev
ANTENNA_OUT ?= build/layout-checks/antenna
ANTENNA_TIMEOUT ?= 5400
ANTENNA_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(ANTENNA_OUT)/antenna_strict.drc
ANTENNA_REPORT := $(ANTENNA_OUT)/antenna.lyrdb
ANTENNA_CHECK := python3 scripts/check_antenna.py antenna-strict

# The deck copy takes three edits: no gate counts as protected by a diode, a layer's area counts
# on a gate that no diffusion joins up to that layer, and the rule values are read from the kit.
# Each edit must hit exactly once, or the copy is not the strict deck. KLayout ends with exit 0
# even where it cannot write the report, so its log is read for errors too. It can ignore the
# time-out's TERM signal in a long step, so KILL follows a minute later (exit 137).
layout-antenna-strict:
	@mkdir -p $(ANTENNA_OUT)
	@rm -f $(ANTENNA_DECK) $(ANTENNA_REPORT) $(ANTENNA_OUT)/antenna.log
	@test -f $(GDS) || { echo "FAIL antenna-strict: no GDS at $(GDS)"; exit 1; }
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_RULES)'|" $(ANTENNA_RULES)/antenna.drc > $(ANTENNA_DECK)
	@for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
	    "script_dir = '$(ANTENNA_RULES)'"; do \
	  test "$$(grep -cF "$$edit" $(ANTENNA_DECK))" = 1 \
	    || { echo "FAIL antenna-strict: the kit's antenna deck did not take the edit: $$edit"; exit 1; }; \
	done
	@echo "strict deck $(ANTENNA_DECK) on $(GDS), top cell $(ANTENNA_TOP), time-out $(ANTENNA_TIMEOUT) s"
	@start=$$(date +%s); \
	timeout -k 60 $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(GDS)) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(abspath $(ANTENNA_REPORT)) -rd threads=2 > $(ANTENNA_OUT)/antenna.log 2>&1; \
	status=$$?; \
	echo "INFO  run time $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	  rm -f $(ANTENNA_REPORT); echo "FAIL antenna-strict: the deck did not finish within $(ANTENNA_TIMEOUT) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  tail -5 $(ANTENNA_OUT)/antenna.log; rm -f $(ANTENNA_REPORT); \
	  echo "FAIL antenna-strict: the deck stopped with exit $$status"; exit 1; \
	elif grep -q "^ERROR" $(ANTENNA_OUT)/antenna.log; then \
	  grep -m3 "^ERROR" $(ANTENNA_OUT)/antenna.log; rm -f $(ANTENNA_REPORT); \
	  echo "FAIL antenna-strict: the deck reported an error"; exit 1; \
	fi
	$(ANTENNA_CHECK) $(ANTENNA_REPORT) --top $(ANTENNA_TOP) --deck $(ANTENNA_DECK)

# The check must fail a gate with a long Metal2 wire and no diffusion, and one whose driver joins
# it on Metal3 alone, which the kit's own deck passes. It must pass the same wire with the driver
# on Metal1, and a ratio between the rule and 1.1 times it. A marker without its ratio, a missing
# report and a time-out must fail it.
ANTENNA_NEGATIVE := $(ANTENNA_OUT)/negative
ANTENNA_CASES := tests/cases/antenna

layout-antenna-strict-negative:
	@rm -rf $(ANTENNA_NEGATIVE)
	@mkdir -p $(ANTENNA_NEGATIVE)
	$(PYTHON_EXE) $(ANTENNA_CASES)/make_antenna_gds.py $(ANTENNA_NEGATIVE)/gds > $(ANTENNA_NEGATIVE)/cases.txt
	@failed=0; \
	expect() { \
	  if [ "$$1" = yes ]; then echo "PASS  $$2"; else echo "FAIL  $$2"; failed=1; fi; \
	}; \
	strict() { \
	  $(MAKE) --no-print-directory layout-antenna-strict GDS=$(ANTENNA_NEGATIVE)/gds/$$1.gds ANTENNA_TOP=antenna_$$1 \
	    ANTENNA_OUT=$(ANTENNA_NEGATIVE)/$$1 $$2 > $(ANTENNA_NEGATIVE)/$$1.check 2>&1; \
	}; \
	\
	while read name verdict; do \
	  strict $$name; status=$$?; \
	  result=$$(grep -E "^(PASS|FAIL) antenna-strict" $(ANTENNA_NEGATIVE)/$$name.check | tail -1); \
	  if [ $$verdict = violates ]; then \
	    expect "$$([ $$status -ne 0 ] && grep -q "^MISS  ratio" $(ANTENNA_NEGATIVE)/$$name.check && echo yes)" \
	      "$$name.gds fails the strict check: $$result"; \
	  elif [ $$verdict = stands ]; then \
	    expect "$$([ $$status -eq 0 ] && grep -q "^PASS  ratio  *0 markers over .* [1-9][0-9]* at or under it" \
	      $(ANTENNA_NEGATIVE)/$$name.check && echo yes)" "$$name.gds passes the strict check with markers that stand: $$result"; \
	  else \
	    expect "$$([ $$status -eq 0 ] && echo yes)" "$$name.gds passes the strict check: $$result"; \
	  fi; \
	done < $(ANTENNA_NEGATIVE)/cases.txt; \
	\
	klayout -b -r $(ANTENNA_RULES)/antenna.drc -rd input=$(abspath $(ANTENNA_NEGATIVE))/gds/driver_above.gds \
	  -rd topcell=antenna_driver_above -rd report=$(abspath $(ANTENNA_NEGATIVE))/driver_above_kit.lyrdb -rd threads=1 \
	  > $(ANTENNA_NEGATIVE)/driver_above_kit.log 2>&1; \
	echo "INFO  the kit's own deck gives driver_above.gds $$(grep -c '<item>' $(ANTENNA_NEGATIVE)/driver_above_kit.lyrdb) markers"; \
	\
	rule=$$(python3 $(ANTENNA_CASES)/strip_ratio.py $(ANTENNA_NEGATIVE)/bare_gate/antenna.lyrdb $(ANTENNA_NEGATIVE)/no_ratio.lyrdb); \
	$(ANTENNA_CHECK) $(ANTENNA_NEGATIVE)/no_ratio.lyrdb --top antenna_bare_gate > $(ANTENNA_NEGATIVE)/no_ratio.check 2>&1; \
	status=$$?; \
	expect "$$([ $$status -eq 1 ] && grep -q "^MISS  readable *1 of" $(ANTENNA_NEGATIVE)/no_ratio.check && echo yes)" \
	  "a marker of $$rule without its ratio fails the check (exit $$status)"; \
	$(ANTENNA_CHECK) $(ANTENNA_NEGATIVE)/missing.lyrdb --top antenna_bare_gate > $(ANTENNA_NEGATIVE)/missing.check 2>&1; \
	status=$$?; \
	expect "$$([ $$status -eq 2 ] && echo yes)" "a missing report fails the check as one that could not run (exit $$status)"; \
	\
	cp $(ANTENNA_NEGATIVE)/gds/bare_gate.gds $(ANTENNA_NEGATIVE)/gds/timeout.gds; \
	strict timeout "ANTENNA_TOP=antenna_bare_gate ANTENNA_TIMEOUT=0.2"; status=$$?; \
	expect "$$([ $$status -ne 0 ] && grep -q "^FAIL antenna-strict: the deck did not finish" $(ANTENNA_NEGATIVE)/timeout.check && echo yes)" \
	  "a deck run past a 0.2 s time-out fails the check (exit $$status)"; \
	exit $$failed

.PHONY: layout-antenna-strict layout-antenna-strict-negative
