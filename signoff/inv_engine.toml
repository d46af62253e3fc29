include = "signoff/inv_engine.limits.toml"
design = "designs/inv_engine.json"

[files]
synth = "build/inv_engine/1_synth.v"
odb = "build/inv_engine/6_final.odb"
gds = "build/inv_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/inv_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/inv_engine/shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["ack_valid*", "ack_data*"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low"
