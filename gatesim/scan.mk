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
#
# The crossing's reply rises at the execute edge, and data_inc is cleared asynchronously. A core
# reset that reaches awake after the execute edge of a read, and the register before it, then
# returns a half-cleared GATE_LENGTH. One that reaches the write register's inputs before the
# load edge of an increment, and write_enable after it, writes zero to another bin.
REPLY_RETAKEN = $(GATESIM_OUT)/negative/reply_retaken
REPLY_EARLY = $(GATESIM_OUT)/negative/reply_early
INCREMENT_SPLIT = $(GATESIM_OUT)/negative/increment_split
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
	rm -rf $(REPLY_EARLY)/rtl
	mkdir -p $(REPLY_EARLY)/rtl
	cp rtl/*.sv $(REPLY_EARLY)/rtl/
	sed -i 's/(executed && awake)/awake/' $(REPLY_EARLY)/rtl/mev_cdc.sv
	if cmp -s rtl/mev_cdc.sv $(REPLY_EARLY)/rtl/mev_cdc.sv; then \
	    echo "FAIL gatesim-reset-negative: no delayed reply to take back in rtl/mev_cdc.sv"; exit 1; fi
	GATESIM_RTL=$(REPLY_EARLY)/rtl gatesim/simulate.sh reset_tb rtl - $(REPLY_EARLY) \
	    'execute edge of a GATE_LENGTH read, .*the read returned'
	rm -rf $(INCREMENT_SPLIT)/rtl
	mkdir -p $(INCREMENT_SPLIT)/rtl
	cp rtl/*.sv $(INCREMENT_SPLIT)/rtl/
	sed -i -z 's/always_ff @(posedge clk) begin\n    if (!rst_n)\n      data_inc/always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n)\n      data_inc/' \
	    $(INCREMENT_SPLIT)/rtl/mev_accumulator.sv
	if cmp -s rtl/mev_accumulator.sv $(INCREMENT_SPLIT)/rtl/mev_accumulator.sv; then \
	    echo "FAIL gatesim-reset-negative: no clocked reset of data_inc in rtl/mev_accumulator.sv"; exit 1; fi
	GATESIM_RTL=$(INCREMENT_SPLIT)/rtl gatesim/simulate.sh reset_tb rtl - $(INCREMENT_SPLIT) \
	    'load edge of an increment of bank 3 bin 200, .*wrong of 8192 words'

.PHONY: gatesim-scan gatesim-reset gatesim-scan-negative gatesim-reset-negative
