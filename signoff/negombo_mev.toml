include = "signoff/negombo_mev.common.toml"

# POWER WINDOW
[power]
workload = "test=workload"
from_ns = "clear_start_ns"
to_ns = "clear_end_ns"

# DECKS
# The kit's extra rules take about an hour on this die. They run on each release's GDS from
# negombo_mev_extra.toml, and are left out here.
[decks]
extra_rules = false
