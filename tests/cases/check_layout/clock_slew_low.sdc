source constraints/negombo_mev_func.sdc

# CLOCK SLEW
# A 10 ps limit on clock paths, which no clock pin of the block meets.
set_max_transition 0.010 -clock_path [all_clocks]
