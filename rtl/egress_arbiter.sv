// Egress arbiter: one queue per response source, round robin over their heads into the response port.
module egress_arbiter
  import banting_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [BANKS-1:0]                          bank_resp_valid,
  input  logic [BANKS-1:0][BANK_RESPONSE_WIDTH-1:0] bank_resp_payload,
  output logic [BANKS-1:0]                          bank_resp_credit,
  input  logic                                      engine_resp_valid,
  input  logic [BANK_RESPONSE_WIDTH-1:0]            engine_resp_payload,
  output logic                                      engine_resp_credit,
  output logic                                      resp_valid,
  output logic [BANK_RESPONSE_WIDTH-1:0]            resp_data,
  input  logic                                      resp_ready,
  output logic [BANKS:0]                            response_entered,
  output logic [BANKS:0]                            response_left
);

  localparam int SOURCES = BANKS + 1;    // the banks, then the engine
  localparam int SOURCE_WIDTH = $clog2(SOURCES);

  logic reset_n;
  logic [SOURCES-1:0] head_valid;
  bank_response_t head [SOURCES];
  logic [SOURCES-1:0] pop;
  logic [SOURCES-1:0] after_last;        // sources after the one served last
  logic [SOURCES-1:0] preferred;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] after_pick;
  logic room;
  logic push;
  bank_response_t chosen;
  logic [SOURCE_WIDTH-1:0] chosen_source;
  logic [SOURCE_WIDTH-1:0] port_source;
  logic sent;
  bank_response_t bank_payload [BANKS];
  bank_response_t engine_payload;

  // RESET
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // CONSTANT OPCODE BITS
  // A bank answers with grants, writeback-acks and retries and the engine with
  // grants only, so these opcode bits are zero by construction. They are tied
  // here, because the partitions' outputs for them are constant and their
  // timing views carry no arc to time the registers behind them.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_payload[bank] = bank_resp_payload[bank];
      bank_payload[bank].opcode[2] = 1'b0;
    end
  end

  always_comb begin
    engine_payload = engine_resp_payload;
    engine_payload.opcode[2:1] = 2'b00;
  end

  // QUEUES
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    egress_queue #(
      .DEPTH(BANK_RESPONSE_DEPTH)
    ) u_queue (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .in_valid(bank_resp_valid[bank]),
      .in_payload(bank_payload[bank]),
      .arrived(response_entered[bank]),
      .head_valid(head_valid[bank]),
      .head(head[bank]),
      .pop(pop[bank]),
      .credit(bank_resp_credit[bank])
    );
  end

  egress_queue #(
    .DEPTH(ENGINE_RESPONSE_DEPTH)
  ) u_engine_queue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(engine_resp_valid),
    .in_payload(engine_payload),
    .arrived(response_entered[BANKS]),
    .head_valid(head_valid[BANKS]),
    .head(head[BANKS]),
    .pop(pop[BANKS]),
    .credit(engine_resp_credit)
  );

  // ROUND ROBIN
  assign preferred = head_valid & after_last;
  assign candidates = (preferred != '0) ? preferred : head_valid;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      pick[source] = candidates[source];
      for (int lower = 0; lower < source; lower++) begin
        pick[source] = pick[source] & ~candidates[lower];
      end
    end
  end

  assign pop = pick & {SOURCES{room}};
  assign push = (pop != '0);

  always_comb begin
    chosen = '0;
    chosen_source = '0;
    for (int source = 0; source < SOURCES; source++) begin
      chosen = chosen | (head[source] & {BANK_RESPONSE_WIDTH{pick[source]}});
      chosen_source = chosen_source | (SOURCE_WIDTH'(source) & {SOURCE_WIDTH{pick[source]}});
    end
  end

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      after_pick[source] = 1'b0;
      for (int lower = 0; lower < source; lower++) begin
        after_pick[source] = after_pick[source] | pick[lower];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_last <= '0;
    end else if (push) begin
      after_last <= after_pick;
    end
  end

  // RESPONSE PORT
  // The source index travels with each beat, so the snoop fence can count
  // the responses of each source that have left the port.
  output_buffer #(
    .WIDTH(SOURCE_WIDTH + BANK_RESPONSE_WIDTH)
  ) u_port (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(push),
    .push_data({chosen_source, chosen}),
    .room(room),
    .port_valid(resp_valid),
    .port_data({port_source, resp_data}),
    .port_ready(resp_ready),
    .sent(sent)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_left <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        response_left[source] <= sent && port_source == SOURCE_WIDTH'(source);
      end
    end
  end

endmodule
