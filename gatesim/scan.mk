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
# Then the core reset clears the request synchronizer of the ring crossing again, so a read
# whose reply is up when the reset falls is taken a second time and its reply data change
# before the ring has captured them.
REPLY_RETAKEN = $(GATESIM_OUT)/negative/reply_retaken
gatesim-reset-negative:
	mkdir -p $(GATESIM_OUT)/negative/reset_lost
	python3 gatesim/scan_mutants.py reset_lost $(NETLIST) $(GATESIM_OUT)/negative/reset_lost/negombo_mev.v --port ro_valid
	gatesim/simulate.sh reset_tb $(GATESIM_OUT)/negative/reset_lost/negombo_mev.v $(NETLIST_PG) \
	    $(GATESIM_OUT)/negative/reset_lost 'ro_valid is not low while the core is in reset'
	rm -rf $(REPLY_RETAKEN)/rtl
	mkdir -p $(REPLY_RETAKEN)/rtl
	cp rtl/*.sv $(REPLY_RETAKEN)/rtl/
	sed -i '/mev_sync u_request_sync/,/);/s/\.rst_n *(1.b1)/.rst_n (rst_n)/' $(REPLY_RETAKEN)/rtl/mev_cdc.sv
	if cmp -s rtl/mev_cdc.sv $(REPLY_RETAKEN)/rtl/mev_cdc.sv; then \
	    echo "FAIL gatesim-reset-negative: no core reset to give the request synchronizer in rtl/mev_cdc.sv"; exit 1; fi
	GATESIM_RTL=$(REPLY_RETAKEN)/rtl gatesim/simulate.sh reset_tb rtl - $(REPLY_RETAKEN) \
	    'reply data not held or read wrong'

.PHONY: gatesim-scan gatesim-reset gatesim-scan-negative gatesim-reset-negative
