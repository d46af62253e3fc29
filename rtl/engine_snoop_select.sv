// Round robin hand-off of the banks' snoops to the snoop fence.
module engine_snoop_select
  import banting_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [BANKS-1:0]                head_valid,
  input  logic [BANKS-1:0]                head_kind,
  input  logic [BANKS*CORE_WIDTH-1:0]     head_target,
  input  logic [BANKS*LOCAL_ID_WIDTH-1:0] head_local_id,
  input  logic [BANKS*SET_WIDTH-1:0]      head_set,
  input  logic [BANKS*LINE_TAG_WIDTH-1:0] head_line_tag,
  input  logic [BANKS*$bits(transaction_record_t)-1:0] head_record,
  input  logic                            snoop_sent,
  output logic [BANKS-1:0]                pop,
  output logic                            sent_push,
  output logic [TXN_ID_WIDTH-1:0]         sent_push_id,
  output logic                            record_write,
  output logic [5:0]                      record_address,
  output logic [63:0]                     record_data,
  output logic [63:0]                     record_mask,
  output logic [BANKS-1:0]                snoop_credit,
  output logic                            snoop_valid,
  output logic [63:0]                     snoop_payload
);

  localparam int BANK_WIDTH = $clog2(BANKS);
  localparam int RECORD_WIDTH = $bits(transaction_record_t);

  logic                      path_ok;
  logic [BANK_WIDTH-1:0]     last_bank;
  logic [BANK_WIDTH-1:0]     chosen_bank;
  logic                      found;
  logic                      handoff;
  logic [TXN_ID_WIDTH-1:0]   handoff_id;
  logic                      payload_clk;
  logic                      kind_q;
  logic [CORE_WIDTH-1:0]     target_q;
  logic [TXN_ID_WIDTH-1:0]   txn_id_q;
  logic [BANK_WIDTH-1:0]     bank_q;
  logic [SET_WIDTH-1:0]      set_q;
  logic [LINE_TAG_WIDTH-1:0] line_tag_q;
  transaction_record_t       record_q;
  logic                      record_lower_q;
  snoop_packet_t             packet;

  // ROUND ROBIN FROM THE BANK AFTER THE LAST ONE SERVED
  always_comb begin
    chosen_bank = last_bank;
    found = 1'b0;
    for (int step = 1; step <= BANKS; step++) begin
      if (!found && head_valid[BANK_WIDTH'(last_bank + BANK_WIDTH'(step))]) begin
        chosen_bank = BANK_WIDTH'(last_bank + BANK_WIDTH'(step));
        found = 1'b1;
      end
    end
  end

  assign handoff = found & path_ok;

  always_comb begin
    pop = '0;
    pop[chosen_bank] = handoff;
  end

  assign handoff_id = TXN_ID_WIDTH'(chosen_bank) * TXN_ID_WIDTH'(IDS_PER_BANK) + TXN_ID_WIDTH'(head_local_id[chosen_bank*LOCAL_ID_WIDTH +: LOCAL_ID_WIDTH]);

  // SNOOP PATH CREDITS
  engine_credit_counter #(
    .DEPTH(SNOOP_PATH_CREDITS)
  ) u_path_credits (
    .clk(clk),
    .rst_n(rst_n),
    .take(handoff),
    .give(snoop_sent),
    .available(path_ok)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= BANK_WIDTH'(BANKS - 1);
    end else if (handoff) begin
      last_bank <= chosen_bank;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_valid <= 1'b0;
      snoop_credit <= '0;
    end else begin
      snoop_valid <= handoff;
      snoop_credit <= pop;
    end
  end

  clock_gate u_payload_gate (
    .clk(clk),
    .enable(handoff),
    .reset(~rst_n),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    kind_q <= head_kind[chosen_bank];
    target_q <= head_target[chosen_bank*CORE_WIDTH +: CORE_WIDTH];
    txn_id_q <= handoff_id;
    bank_q <= chosen_bank;
    set_q <= head_set[chosen_bank*SET_WIDTH +: SET_WIDTH];
    line_tag_q <= head_line_tag[chosen_bank*LINE_TAG_WIDTH +: LINE_TAG_WIDTH];
    record_q <= head_record[chosen_bank*RECORD_WIDTH +: RECORD_WIDTH];
    record_lower_q <= ~handoff_id[TXN_ID_WIDTH-1];
  end

  always_comb begin
    packet = '0;
    packet.kind = kind_q;
    packet.target = target_q;
    packet.txn_id = txn_id_q;
    packet.bank = bank_q;
    packet.set = set_q;
    packet.line_tag = line_tag_q;
  end

  assign snoop_payload = packet;

  // RECORD WRITE AND SENT ORDER
  // Both are taken from the snoop beat register, a cycle after the hand-off, so the macro pins are driven from flops.
  // The record is read only after snoop_sent for this beat, which comes at least two cycles later.
  // Ids 64 and up share the word of id minus 64, and the write mask keeps the other half.
  // The half select has its own register, so the snoop port's id bit does not also drive the 64 mask pins.
  assign sent_push = snoop_valid;
  assign sent_push_id = txn_id_q;
  assign record_write = snoop_valid;
  assign record_address = txn_id_q[5:0];
  assign record_data = {2{record_q}};
  assign record_mask = record_lower_q ? {{RECORD_WIDTH{1'b0}}, {RECORD_WIDTH{1'b1}}} : {{RECORD_WIDTH{1'b1}}, {RECORD_WIDTH{1'b0}}};

endmodule
