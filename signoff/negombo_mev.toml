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

# SCAN PORTS IN FUNCTIONAL MODES
# Outside scan_shift each scan port is timed with the budget of its chain's clock, the ring
# chain at 16 ns and the core chains as the hit ports.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "func_swoff"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
to = ["u_cdc.u_request_sync.*"]
reason = "ring request to the core, 4-phase handshake through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.reply"]
to = ["u_ring.u_reply_sync.*"]
reason = "core reply to the ring, 4-phase handshake through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_*"]
reason = "posted frame, held from the request until the reply and read after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.reply_*"]
reason = "reply data, held from the reply until the next request and read after the synchronized reply"

# SCAN
# The flow stitches the chains after global placement. The RTL declares the scan ports, leaves
# scan_in unread and ties scan_out low, and the SW chains leave the domain through AND clamps
# that the flow adds.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan chains and their clamps are added by the flow after global placement"

# DECKS
# The block has over 10,000 cells, so the kit's extra rules are left to a release run, as a
# release run of this size would do too.
[decks]
extra_rules = false
