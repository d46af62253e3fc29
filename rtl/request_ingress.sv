// Request port with its two-entry skid buffer, and steering onto the one request bus of the four banks.
module request_ingress
  import banting_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          req_valid,
  input  logic [63:0]                   req_data,
  output logic                          req_ready,
  input  logic                          accept_enable,
  input  logic [BANKS-1:0]              bank_ready,
  output logic                          banks_ready,
  output logic [BANKS-1:0]              bank_req_valid,
  output logic [BANK_REQUEST_WIDTH-1:0] bank_req_payload,
  input  logic [BANKS-1:0]              bank_req_credit
);

  localparam int BANK_WIDTH = $clog2(BANKS);
  localparam int CREDIT_WIDTH = $clog2(REQUEST_QUEUE_DEPTH + 1);

  logic reset_n;
  /* verilator lint_off UNUSEDSIGNAL */
  request_packet_t packet;                // reserved bits are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  bank_request_t arrival;
  logic landing_valid;
  logic [BANK_WIDTH-1:0] landing_bank;
  bank_request_t landing;
  logic landing_clk;
  logic skid_valid;
  logic [BANK_WIDTH-1:0] skid_bank;
  bank_request_t skid;
  logic skid_clk;
  logic head_valid;
  logic [BANK_WIDTH-1:0] head_bank;
  bank_request_t head;
  logic [CREDIT_WIDTH-1:0] credits [BANKS];
  logic [BANKS-1:0] credit_return;
  logic [BANKS-1:0] bank_ready_q;
  logic forward;
  logic landing_held;
  logic skid_load;
  logic skid_valid_next;
  logic ready_next;
  logic payload_clk;

  // RESET
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // PORT REGISTER
  // The port register loads only in cycles in which req_ready is shown, so
  // its data flops take the pins with no logic in between.
  assign packet = req_data;
  assign arrival.line_tag = packet.line_tag;
  assign arrival.set = packet.set;
  assign arrival.req_tag = packet.req_tag;
  assign arrival.core = packet.core;
  assign arrival.opcode = packet.opcode;

  clock_gate u_landing_gate (
    .clk(clk),
    .enable(req_ready),
    .reset(~reset_n),
    .test_enable(scan_en),
    .gated_clk(landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_bank <= packet.bank;
    landing <= arrival;
  end

  // SKID ENTRY
  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .reset(~reset_n),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_bank <= landing_bank;
    skid <= landing;
  end

  // STEERING
  // The skid entry is older than the port register, so it goes first.
  assign head_valid = skid_valid | landing_valid;
  assign head_bank = skid_valid ? skid_bank : landing_bank;
  assign head = skid_valid ? skid : landing;
  assign forward = head_valid & (credits[head_bank] != '0);

  assign landing_held = landing_valid & skid_valid & ~forward;
  assign skid_load = landing_valid & (skid_valid ? forward : ~forward);
  assign skid_valid_next = skid_valid ? (~forward | landing_valid) : (landing_valid & ~forward);

  // READY
  // A beat may arrive in every cycle in which req_ready is shown, so ready
  // stays high only while both entries can be free by then.
  assign banks_ready = &bank_ready_q;
  assign ready_next = accept_enable & banks_ready & ~landing_held & ~(skid_valid_next & req_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      landing_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
      bank_ready_q <= '0;
    end else begin
      landing_valid <= req_ready ? req_valid : landing_held;
      skid_valid <= skid_valid_next;
      req_ready <= ready_next;
      bank_ready_q <= bank_ready;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        credits[bank] <= CREDIT_WIDTH'(REQUEST_QUEUE_DEPTH);
      end
    end else begin
      credit_return <= bank_req_credit;
      for (int bank = 0; bank < BANKS; bank++) begin
        credits[bank] <= credits[bank] - CREDIT_WIDTH'(forward && head_bank == BANK_WIDTH'(bank)) + CREDIT_WIDTH'(credit_return[bank]);
      end
    end
  end

  // BANK BUS REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_req_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_req_valid[bank] <= forward && head_bank == BANK_WIDTH'(bank);
      end
    end
  end

  clock_gate u_payload_gate (
    .clk(clk),
    .enable(forward),
    .reset(~reset_n),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    bank_req_payload <= head;
  end

endmodule
