# GATE-LEVEL SCAN AND RESET SIMULATION
NETLIST ?= build/flow/final/negombo_mev.v
GATESIM_OUT ?= build/gatesim/scan
GATESIM_SEED ?= 1

gatesim-scan:
	python3 gatesim/scan_run.py scan --netlist $(NETLIST) --out $(GATESIM_OUT) --seed $(GATESIM_SEED)

gatesim-reset:
	python3 gatesim/scan_run.py reset --netlist $(NETLIST) --out $(GATESIM_OUT)/reset

gatesim-scan-negative:
	python3 gatesim/scan_run.py scan-negative --netlist $(NETLIST) --out $(GATESIM_OUT)/negative --seed $(GATESIM_SEED)

gatesim-reset-negative:
	python3 gatesim/scan_run.py reset-negative --netlist $(NETLIST) --out $(GATESIM_OUT)/negative

.PHONY: gatesim-scan gatesim-reset gatesim-scan-negative gatesim-reset-negative
