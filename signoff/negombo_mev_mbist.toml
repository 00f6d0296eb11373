include = "signoff/negombo_mev.common.toml"

# The power of the memory test's window on the final netlist, for comparison with the clear's:
# signoff run signoff/negombo_mev_mbist.toml --only power.
[power]
workload = "test=workload_mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"

[decks]
extra_rules = false
