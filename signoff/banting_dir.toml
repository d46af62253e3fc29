include = ["signoff/banting_dir.limits.toml", "signoff/banting_dir.bumps.toml"]
design = "designs/banting_dir.json"

# The blocks' routed views; CI's early run names the placed ones with
# -D views=views. A trial top in another folder is named with -D top=FOLDER.
[vars]
views = "views_final"
top = "build/banting_dir"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/banting_dir/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/banting_dir/shift.sdc"]

# SRAMS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# PARTITIONS
[[macro]]
name = "dir_bank"
lef = "build/dir_bank/$views/dir_bank.lef"
gds = "build/dir_bank/6_final.gds"
lib = { slow = "build/dir_bank/$views/dir_bank_slow.lib", typical = "build/dir_bank/$views/dir_bank_typical.lib", fast = "build/dir_bank/$views/dir_bank_fast.lib" }

[[macro]]
name = "inv_engine"
lef = "build/inv_engine/$views/inv_engine.lef"
gds = "build/inv_engine/6_final.gds"
lib = { slow = "build/inv_engine/$views/inv_engine_slow.lib", typical = "build/inv_engine/$views/inv_engine_typical.lib", fast = "build/inv_engine/$views/inv_engine_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's three chains are stitched after placement; the RTL ties their scan_out bits low"

# RESETS
# Shift mode needs no entry of its own. There the scan mux ahead of each
# synchronizer's first stage selects chain data, and neither pin reaches a flop.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, into the two-flop synchronizer of the reset pipeline"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "ring reset pin, into the two-flop synchronizer of the ring node"

# CONTROL NODE HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_ring*u_config_sender*request", "u_control*u_config_receiver*acknowledge", "u_control*u_status_sender*request", "u_ring*u_status_receiver*acknowledge"]
reason = "four-phase handshake request and acknowledge, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring*u_config_sender*hold_data", "u_control*u_status_sender*hold_data"]
reason = "hold registers, stable while the request is high and captured on the synchronized request"

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
  "resp_data[17]", "resp_data[18]", "resp_data[19]", "resp_data[20]", "resp_data[21]", "resp_data[22]",
  "resp_data[23]", "resp_data[24]", "resp_data[25]", "resp_data[26]", "resp_data[27]", "resp_data[28]",
  "resp_data[29]", "resp_data[30]", "resp_data[31]", "resp_data[32]", "resp_data[33]", "resp_data[34]",
  "resp_data[35]", "resp_data[36]", "resp_data[37]", "resp_data[38]", "resp_data[39]", "resp_data[40]",
  "resp_data[41]", "resp_data[42]", "resp_data[43]", "resp_data[44]", "resp_data[45]", "resp_data[46]",
  "resp_data[47]", "resp_data[48]", "resp_data[49]", "resp_data[50]", "resp_data[51]", "resp_data[52]",
  "resp_data[53]", "resp_data[54]", "resp_data[55]", "resp_data[56]", "resp_data[57]", "resp_data[58]",
  "resp_data[59]", "resp_data[60]", "resp_data[61]", "resp_data[62]", "resp_data[63]"
]
reason = "bits 63:17 of a response are reserved and sent as 0, because a response carries only the opcode, the requester and its request tag"

[[allow]]
what = "constant_output"
names = [
  "snoop_data[40]", "snoop_data[41]", "snoop_data[42]", "snoop_data[43]", "snoop_data[44]", "snoop_data[45]",
  "snoop_data[46]", "snoop_data[47]", "snoop_data[48]", "snoop_data[49]", "snoop_data[50]", "snoop_data[51]",
  "snoop_data[52]", "snoop_data[53]", "snoop_data[54]", "snoop_data[55]", "snoop_data[56]", "snoop_data[57]",
  "snoop_data[58]", "snoop_data[59]", "snoop_data[60]", "snoop_data[61]", "snoop_data[62]", "snoop_data[63]"
]
reason = "bits 63:40 of a snoop are reserved, and the slice sends reserved bits as 0"

[[allow]]
what = "unread_input"
names = [
  "req_data[43]", "req_data[44]", "req_data[45]", "req_data[46]", "req_data[47]", "req_data[48]",
  "req_data[49]", "req_data[50]", "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]",
  "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]",
  "req_data[61]", "req_data[62]", "req_data[63]"
]
reason = "bits 63:43 of a request are reserved and ignored on input, because the line address ends at bit 42"

# HAND-OFF TABLES
# Pins, budgets, scan chains and clock insertion delay, written by
# scripts/handoff (make handoff) from the final database.
[[rebuilt]]
committed = "handoff/banting_dir/*.tsv"
built = "build/handoff/banting_dir/*.tsv"

# GATE-CHECK BENCH
# The main bench with probes bound into the engine's sent queue clock gates,
# which the main bench may not reach. It runs on the RTL only.
[[extra_bench]]
top = "banting_tb"
files = [
  "tb/directory_model.sv", "tb/core_agents.sv", "tb/banting_tb.sv", "tb/models/fakeram_256x64.sv",
  "tb/models/fakeregfile_64x64.sv", "tb/sent_queue_binds.sv"
]
plusargs = ["+test=latency", "+test=races", "+test=reset_core"]
