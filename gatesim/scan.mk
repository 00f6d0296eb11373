# GATE-LEVEL SCAN AND RESET SIMULATION
NETLIST ?= build/flow/final/negombo_mev.v
NETLIST_PG ?= build/flow/final/negombo_mev_pg.v
GATESIM_OUT ?= build/gatesim/scan
GATESIM_SEED ?= 1

gatesim-scan:
	python3 gatesim/scan_run.py scan --netlist $(NETLIST) --out $(GATESIM_OUT) --seed $(GATESIM_SEED)

# The same reset bench on the RTL and on the netlist, both in four-state simulation.
gatesim-reset:
	gatesim/simulate.sh reset_tb rtl - $(GATESIM_OUT)/reset-rtl pass
	gatesim/simulate.sh reset_tb $(NETLIST) $(NETLIST_PG) $(GATESIM_OUT)/reset pass

gatesim-scan-negative:
	python3 gatesim/scan_run.py scan-negative --netlist $(NETLIST) --out $(GATESIM_OUT)/negative --seed $(GATESIM_SEED)

# The flop that drives ro_valid loses its reset, so ro_valid is unknown in the first reset.
gatesim-reset-negative:
	mkdir -p $(GATESIM_OUT)/negative/reset_lost
	python3 gatesim/scan_mutants.py reset_lost $(NETLIST) $(GATESIM_OUT)/negative/reset_lost/negombo_mev.v --port ro_valid
	gatesim/simulate.sh reset_tb $(GATESIM_OUT)/negative/reset_lost/negombo_mev.v $(NETLIST_PG) \
	    $(GATESIM_OUT)/negative/reset_lost 'ro_valid is not low while the core is in reset'

.PHONY: gatesim-scan gatesim-reset gatesim-scan-negative gatesim-reset-negative
