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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["resp_payload[1]", "resp_payload[2]"]
reason = "the engine answers only with grant-shared and grant-exclusive, codes 0 and 1, so the two high opcode bits of its response are always 0"

[[allow]]
what = "constant_output"
names = [
  "snoop_payload[40]", "snoop_payload[41]", "snoop_payload[42]", "snoop_payload[43]", "snoop_payload[44]", "snoop_payload[45]",
  "snoop_payload[46]", "snoop_payload[47]", "snoop_payload[48]", "snoop_payload[49]", "snoop_payload[50]", "snoop_payload[51]",
  "snoop_payload[52]", "snoop_payload[53]", "snoop_payload[54]", "snoop_payload[55]", "snoop_payload[56]", "snoop_payload[57]",
  "snoop_payload[58]", "snoop_payload[59]", "snoop_payload[60]", "snoop_payload[61]", "snoop_payload[62]", "snoop_payload[63]"
]
reason = "bits 63:40 of a snoop are reserved, and the slice sends reserved bits as 0"

[[allow]]
what = "unread_input"
names = [
  "ack_data[7]", "ack_data[8]", "ack_data[9]", "ack_data[10]", "ack_data[11]", "ack_data[12]",
  "ack_data[23]", "ack_data[24]", "ack_data[25]", "ack_data[26]", "ack_data[27]", "ack_data[28]",
  "ack_data[39]", "ack_data[40]", "ack_data[41]", "ack_data[42]", "ack_data[43]", "ack_data[44]",
  "ack_data[55]", "ack_data[56]", "ack_data[57]", "ack_data[58]", "ack_data[59]", "ack_data[60]",
  "ack_data[71]", "ack_data[72]", "ack_data[73]", "ack_data[74]", "ack_data[75]", "ack_data[76]",
  "ack_data[87]", "ack_data[88]", "ack_data[89]", "ack_data[90]", "ack_data[91]", "ack_data[92]",
  "ack_data[103]", "ack_data[104]", "ack_data[105]", "ack_data[106]", "ack_data[107]", "ack_data[108]",
  "ack_data[119]", "ack_data[120]", "ack_data[121]", "ack_data[122]", "ack_data[123]", "ack_data[124]"
]
reason = "bits 12:7 of each lane name the acknowledging core, which the engine does not need, because it counts an acknowledgment by its transaction id alone and catches an excess or idle one by the count"

[[allow]]
what = "unread_input"
names = [
  "ack_data[13]", "ack_data[14]", "ack_data[15]", "ack_data[29]", "ack_data[30]", "ack_data[31]",
  "ack_data[45]", "ack_data[46]", "ack_data[47]", "ack_data[61]", "ack_data[62]", "ack_data[63]",
  "ack_data[77]", "ack_data[78]", "ack_data[79]", "ack_data[93]", "ack_data[94]", "ack_data[95]",
  "ack_data[109]", "ack_data[110]", "ack_data[111]", "ack_data[125]", "ack_data[126]", "ack_data[127]"
]
reason = "bits 15:13 of each lane are spare and ignored on input"

# HAND-OFF TABLES
# Pins, budgets, scan chains and clock insertion delay, written by
# scripts/handoff (make handoff) from the final database.
[[rebuilt]]
committed = "handoff/inv_engine/*.tsv"
built = "build/handoff/inv_engine/*.tsv"

# GATE-CHECK BENCH
# The main bench with probes bound into the engine's sent queue clock gates,
# which the main bench may not reach. It runs on the RTL only.
[[extra_bench]]
top = "banting_tb"
files = [
  "rtl/bank_completion_queue.sv", "rtl/bank_issue.sv", "rtl/bank_lookup.sv", "rtl/bank_queue.sv",
  "rtl/bank_request_queue.sv", "rtl/bank_sweep.sv", "rtl/bank_transaction_table.sv", "rtl/bank_update.sv",
  "rtl/banting_dir.sv", "rtl/control_core.sv", "rtl/dir_bank.sv", "rtl/directory_array.sv",
  "rtl/egress_arbiter.sv", "rtl/egress_queue.sv", "rtl/entry_array.sv", "rtl/fill_station.sv",
  "rtl/handshake_receiver.sv", "rtl/handshake_sender.sv", "rtl/output_buffer.sv", "rtl/request_ingress.sv",
  "rtl/reset_pipeline.sv", "rtl/ring_node.sv", "rtl/snoop_fence.sv", "rtl/sync_2ff.sv",
  "tb/directory_model.sv", "tb/core_agents.sv", "tb/banting_tb.sv", "tb/models/fakeram_256x64.sv",
  "tb/models/fakeregfile_64x64.sv", "tb/sent_queue_binds.sv"
]
plusargs = ["+test=latency", "+test=races", "+test=reset_core"]
