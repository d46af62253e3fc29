include = ["signoff/banting_dir.limits.toml", "signoff/banting_dir.bumps.toml"]
design = "designs/banting_dir.json"

# The blocks' routed views; CI's early run names the placed ones with
# -D views=views.
[vars]
views = "views_final"

[files]
synth = "build/banting_dir/1_synth.v"
odb = "build/banting_dir/6_final.odb"
gds = "build/banting_dir/6_final.gds"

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
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops take scan data and the tester holds both resets high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, two-flop synchronizer in the reset pipeline"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset pin, two-flop synchronizer in the ring node"

# CONTROL NODE HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_ring*u_config_sender*request", "u_control*u_config_receiver*acknowledge", "u_control*u_status_sender*request", "u_ring*u_status_receiver*acknowledge"]
reason = "four-phase handshake request and acknowledge, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring*u_config_sender*hold_data", "u_control*u_status_sender*hold_data"]
reason = "hold registers, stable while the request is high and captured on the synchronized request"
