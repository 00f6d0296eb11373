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
# Synthesis names the ring's request registers and the crossing's reply registers after the
# nets between u_ring and u_cdc.
[[crossing]]
scheme = "synchroniser"
from = ["ring_request_sg13g2_dfrbpq_1_Q"]
to = ["u_cdc.u_request_sync.*"]
reason = "ring request to the core, four-phase handshake through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_reply_sg13g2_dfrbpq_1_Q"]
to = ["u_ring.u_reply_sync.*"]
reason = "core reply to the ring, four-phase handshake through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring_request_address_sg*", "ring_request_data_sg*", "ring_request_write_sg*"]
reason = "posted frame, held from the request until the reply and read after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_reply_data_sg*"]
reason = "reply data, held from the reply until the next request and read after the synchronized reply"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.*"]
reason = "asserted asynchronously, released through a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.*"]
reason = "asserted asynchronously, released through a two-flop reset synchronizer"

# FRONT-END ATTRIBUTES
[[allow]]
what = "unread_input"
names = ["det*_data[24]", "det*_data[25]", "det*_data[26]", "det*_data[27]", "det*_data[28]",
         "det*_data[29]", "det*_data[30]", "muon_data[24]", "muon_data[25]", "muon_data[26]",
         "muon_data[27]", "muon_data[28]", "muon_data[29]", "muon_data[30]"]
reason = "bits 30 to 24 of a hit word carry front-end attributes that the block does not use"

# SCAN
# The flow stitches the chains after global placement. The RTL declares the scan ports, leaves
# scan_in unread and ties scan_out low, and the SW chains leave the domain through AND clamps
# that the flow adds.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan chains and their clamps are added by the flow after global placement"
