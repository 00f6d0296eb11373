# GATE-LEVEL SWITCH-OFF AND MEMORY TEST
NETLIST ?= build/flow/final/negombo_mev.v
NETLIST_PG ?= build/flow/final/negombo_mev_pg.v
GATESIM_POWER ?= build/gatesim/power
SWOFF_CASES := tests/cases/gatesim

# The negative inputs: the ready clamp of detector 9 removed or with its enable tied high, one
# stuck cell in the model of bank 5, data bit 5 of the detector 12 bank stuck at 0, the read
# enable of that bank tied high, and the MBIST done flop's input tied low.
SWOFF_BAD_CLAMP := \u_clamp_ready.g_bit[0].u_cell
MBIST_STUCK := +stuck_bank=5 +stuck_word=300 +stuck_bit=17 +stuck_value=1
MBIST_BAD_BANK := \u_octet_sw.g_acc[3].u_acc.u_ram.u_sram
MBIST_DONE_FLOP := mbist_done_sg13g2_dfrbpq_1_Q

gatesim-case:
	python3 gatesim/swoff_case.py

# The committed cases must be what their generator writes today.
gatesim-case-check:
	python3 gatesim/swoff_case.py --out $(GATESIM_POWER)/case
	for name in swoff swoff_long; do \
	  cmp $(GATESIM_POWER)/case/$$name/stim.hex $(SWOFF_CASES)/$$name/stim.hex || exit 1; \
	  cmp $(GATESIM_POWER)/case/$$name/expect.hex $(SWOFF_CASES)/$$name/expect.hex || exit 1; \
	done

# Two short off periods with a gate open across the first, then one off period of more than
# 2^23 units with traffic on every always-on port through it.
gatesim-swoff: gatesim-case-check
	gatesim/simulate.sh power_tb $(NETLIST) $(NETLIST_PG) $(GATESIM_POWER)/swoff pass +case=$(SWOFF_CASES)/swoff
	gatesim/simulate.sh power_tb $(NETLIST) $(NETLIST_PG) $(GATESIM_POWER)/swoff_long pass \
	    +case=$(SWOFF_CASES)/swoff_long +acceptance +cycle_limit=400000

# A removed clamp must fail the crossing rule, which is judged from the netlist alone, and the
# simulation, as must a clamp whose enable is tied high.
gatesim-swoff-negative: gatesim-case-check
	python3 gatesim/mutate.py $(NETLIST) $(GATESIM_POWER)/swoff-bypass/negombo_mev.v \
	    --instance '$(SWOFF_BAD_CLAMP)' --bypass
	python3 gatesim/power_domain.py --netlist $(GATESIM_POWER)/swoff-bypass/negombo_mev.v --netlist-pg $(NETLIST_PG) \
	    --models $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v --out $(GATESIM_POWER)/swoff-bypass/netlist.svh --no-crossings \
	    >$(GATESIM_POWER)/swoff-bypass/power_domain.log; test $$? -eq 1
	grep 'without a clamp' $(GATESIM_POWER)/swoff-bypass/power_domain.log
	gatesim/simulate.sh power_tb $(GATESIM_POWER)/swoff-bypass/negombo_mev.v $(NETLIST_PG) \
	    $(GATESIM_POWER)/swoff-bypass 'unknown at the outputs' +case=$(SWOFF_CASES)/swoff
	python3 gatesim/mutate.py $(NETLIST) $(GATESIM_POWER)/swoff-negative/negombo_mev.v \
	    --instance '$(SWOFF_BAD_CLAMP)' --pin B --value 1
	gatesim/simulate.sh power_tb $(GATESIM_POWER)/swoff-negative/negombo_mev.v $(NETLIST_PG) \
	    $(GATESIM_POWER)/swoff-negative 'unknown at the outputs' +case=$(SWOFF_CASES)/swoff

gatesim-mbist:
	gatesim/simulate.sh mbist_tb $(NETLIST) $(NETLIST_PG) $(GATESIM_POWER)/mbist pass

gatesim-mbist-negative:
	gatesim/simulate.sh mbist_tb $(NETLIST) $(NETLIST_PG) $(GATESIM_POWER)/mbist-stuck 'banks 0010 fail' $(MBIST_STUCK)
	python3 gatesim/mutate.py $(NETLIST) $(GATESIM_POWER)/mbist-negative/negombo_mev.v \
	    --instance '$(MBIST_BAD_BANK)' --pin A_DIN --bit 5 --value 0
	gatesim/simulate.sh mbist_tb $(GATESIM_POWER)/mbist-negative/negombo_mev.v $(NETLIST_PG) \
	    $(GATESIM_POWER)/mbist-negative 'banks 0800 fail'
	python3 gatesim/mutate.py $(NETLIST) $(GATESIM_POWER)/mbist-overlap/negombo_mev.v \
	    --instance '$(MBIST_BAD_BANK)' --pin B_MEN --value 1
	gatesim/simulate.sh mbist_tb $(GATESIM_POWER)/mbist-overlap/negombo_mev.v $(NETLIST_PG) \
	    $(GATESIM_POWER)/mbist-overlap 'bank was read and written in one cycle'
	python3 gatesim/mutate.py $(NETLIST) $(GATESIM_POWER)/mbist-late/negombo_mev.v \
	    --instance '$(MBIST_DONE_FLOP)' --pin D --value 0
	gatesim/simulate.sh mbist_tb $(GATESIM_POWER)/mbist-late/negombo_mev.v $(NETLIST_PG) \
	    $(GATESIM_POWER)/mbist-late 'no done 6,000 cycles after'

.PHONY: gatesim-case gatesim-case-check gatesim-swoff gatesim-swoff-negative gatesim-mbist gatesim-mbist-negative
