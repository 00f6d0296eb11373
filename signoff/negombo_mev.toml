include = "signoff/negombo_mev.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/negombo_mev.v"
odb = "build/flow/final/negombo_mev.odb"
gds = "build/flow/final/negombo_mev.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/negombo_mev_func.sdc"]

[[mode]]
name = "func_swoff"
sdc = ["constraints/negombo_mev_func_swoff.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/negombo_mev_scan_shift.sdc"]

# MEMORIES
# The bank model returns unknown data where a read and a write meet on one address, which the
# kit's own model does not.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# POWER WINDOW
[power]
workload = "test=workload"
from_ns = "clear_start_ns"
to_ns = "clear_end_ns"

# SIZE
[[goal]]
figure = "logic_cells"
max = 46500
