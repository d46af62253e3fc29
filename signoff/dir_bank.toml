include = "signoff/dir_bank.limits.toml"
design = "designs/dir_bank.json"

[files]
synth = "build/dir_bank/1_synth.v"
odb = "build/dir_bank/6_final.odb"
gds = "build/dir_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_bank/shift.sdc"]

# PORT BUDGETS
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
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["resp_payload[2]"]
reason = "the bank answers with grant-shared, grant-exclusive, writeback-ack and retry, codes 0 to 3, so the high opcode bit of the shared response layout is always 0"

[[allow]]
what = "unread_input"
names = ["cmp_payload[22]"]
reason = "the completion's install bit serves the engine's record; the bank knows an install from its own transaction table"

# HAND-OFF TABLES
# Pins, budgets, scan chains and clock insertion delay, written by
# scripts/handoff (make handoff) from the final database.
[[rebuilt]]
committed = "handoff/dir_bank/*.tsv"
built = "build/handoff/dir_bank/*.tsv"
