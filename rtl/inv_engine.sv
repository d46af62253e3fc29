// Invalidation engine: snoop hand-off, acknowledgment counting and completion.
module inv_engine
  import banting_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENGINE_CHAINS-1:0]              scan_in,           // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ENGINE_CHAINS-1:0]              scan_out,
  input  logic [BANKS-1:0]                      msg_valid,
  input  logic [BANKS*ENGINE_MESSAGE_WIDTH-1:0] msg_payload,
  output logic [BANKS-1:0]                      snoop_credit,
  output logic [BANKS-1:0]                      cmp_valid,
  output logic [COMPLETION_WIDTH-1:0]           cmp_payload,
  input  logic [BANKS-1:0]                      cmp_credit,
  input  logic [LANES-1:0]                      ack_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*16-1:0]                   ack_data,          // only the transaction ids are used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                  resp_valid,
  output logic [BANK_RESPONSE_WIDTH-1:0]        resp_payload,
  input  logic                                  resp_credit,
  output logic                                  snoop_valid,
  output logic [63:0]                           snoop_payload,
  input  logic                                  snoop_sent,
  output logic                                  error_excess,
  output logic                                  error_idle,
  input  logic [1:0]                            error_clear
);

  localparam int LANE_LOW_WIDTH = TXN_ID_WIDTH / 2;
  localparam int LANE_HIGH_WIDTH = TXN_ID_WIDTH - LANE_LOW_WIDTH;
  localparam int LANE_LOWS = 1 << LANE_LOW_WIDTH;
  localparam int LANE_HIGHS = (OUTSTANDING + LANE_LOWS - 1) / LANE_LOWS;

  logic                                  rst_n_q;
  logic [BANKS-1:0]                      msg_valid_q;
  logic [BANKS*ENGINE_MESSAGE_WIDTH-1:0] msg_payload_q;
  logic [LANES-1:0][LANE_LOWS-1:0]       lane_low;
  logic [LANES-1:0][LANE_HIGHS-1:0]      lane_high;
  logic [LANES-1:0]                      lane_out_of_range;
  logic [LANES-1:0][LANE_LOWS-1:0]       ack_valid_q;       // valid, one-hot over the low id bits
  logic [LANES-1:0][LANE_HIGHS-1:0]      ack_id_q;          // high id bits, one-hot
  logic [LANES-1:0]                      ack_out_of_range_q;
  logic                                  snoop_sent_q;
  logic [BANKS-1:0]                      cmp_credit_q;
  logic                                  resp_credit_q;
  logic [1:0]                            error_clear_q;

  logic [BANKS-1:0]                      start_valid;
  logic [BANKS-1:0]                      notice_valid;
  logic [BANKS*LOCAL_ID_WIDTH-1:0]       message_local_id;
  logic [BANKS*COUNT_WIDTH-1:0]          message_expected;
  logic [BANKS-1:0]                      head_valid;
  logic [BANKS-1:0]                      head_kind;
  logic [BANKS*CORE_WIDTH-1:0]           head_target;
  logic [BANKS*LOCAL_ID_WIDTH-1:0]       head_local_id;
  logic [BANKS*SET_WIDTH-1:0]            head_set;
  logic [BANKS*LINE_TAG_WIDTH-1:0]       head_line_tag;
  logic [BANKS*$bits(transaction_record_t)-1:0] head_record;
  logic [BANKS-1:0]                      pop;
  logic                                  sent_push;
  logic [TXN_ID_WIDTH-1:0]               sent_push_id;
  logic                                  write_enable;
  logic [5:0]                            write_address;
  logic [63:0]                           write_data;
  logic [63:0]                           write_mask;
  logic [TXN_ID_WIDTH-1:0]               sent_id;
  logic [OUTSTANDING-1:0]                ready;
  logic [OUTSTANDING-1:0]                complete;
  logic                                  read_enable;
  logic [5:0]                            read_address;
  logic [63:0]                           read_data;

  assign scan_out = '0;

  // RESET
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // LANE PREDECODE
  // Each lane id is registered as two one-hot halves with the valid in the
  // low half, so a counter's match is one AND after the lane register.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [TXN_ID_WIDTH-1:0] id;

    assign id = ack_data[lane*16 +: TXN_ID_WIDTH];

    for (genvar low = 0; low < LANE_LOWS; low++) begin : g_low
      assign lane_low[lane][low] = ack_valid[lane] & (id[LANE_LOW_WIDTH-1:0] == LANE_LOW_WIDTH'(low));
    end

    for (genvar high = 0; high < LANE_HIGHS; high++) begin : g_high
      assign lane_high[lane][high] = (id[TXN_ID_WIDTH-1:LANE_LOW_WIDTH] == LANE_HIGH_WIDTH'(high));
    end

    if (OUTSTANDING < (1 << TXN_ID_WIDTH)) begin : g_range
      assign lane_out_of_range[lane] = ack_valid[lane] & (id >= TXN_ID_WIDTH'(OUTSTANDING));
    end else begin : g_full
      assign lane_out_of_range[lane] = 1'b0;
    end
  end

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      msg_valid_q <= '0;
      ack_valid_q <= '0;
      ack_out_of_range_q <= '0;
      snoop_sent_q <= 1'b0;
      cmp_credit_q <= '0;
      resp_credit_q <= 1'b0;
      error_clear_q <= '0;
    end else begin
      msg_valid_q <= msg_valid;
      ack_valid_q <= lane_low;
      ack_out_of_range_q <= lane_out_of_range;
      snoop_sent_q <= snoop_sent;
      cmp_credit_q <= cmp_credit;
      resp_credit_q <= resp_credit;
      error_clear_q <= error_clear;
    end
  end

  always_ff @(posedge clk) begin
    msg_payload_q <= msg_payload;
    ack_id_q <= lane_high;
  end

  // SNOOP QUEUES
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    engine_message_t message;

    assign message = msg_payload_q[bank*ENGINE_MESSAGE_WIDTH +: ENGINE_MESSAGE_WIDTH];
    assign start_valid[bank] = msg_valid_q[bank] & ~message.is_notice;
    assign notice_valid[bank] = msg_valid_q[bank] & message.is_notice;
    assign message_local_id[bank*LOCAL_ID_WIDTH +: LOCAL_ID_WIDTH] = message.local_id;
    assign message_expected[bank*COUNT_WIDTH +: COUNT_WIDTH] = message.expected;

    engine_snoop_queue u_queue (
      .clk(clk),
      .rst_n(rst_n_q),
      .scan_en(scan_en),
      .push(start_valid[bank]),
      .push_message(message),
      .pop(pop[bank]),
      .head_valid(head_valid[bank]),
      .head_kind(head_kind[bank]),
      .head_target(head_target[bank*CORE_WIDTH +: CORE_WIDTH]),
      .head_local_id(head_local_id[bank*LOCAL_ID_WIDTH +: LOCAL_ID_WIDTH]),
      .head_set(head_set[bank*SET_WIDTH +: SET_WIDTH]),
      .head_line_tag(head_line_tag[bank*LINE_TAG_WIDTH +: LINE_TAG_WIDTH]),
      .head_record(head_record[bank*$bits(transaction_record_t) +: $bits(transaction_record_t)])
    );
  end

  // SNOOP HAND-OFF
  engine_snoop_select u_snoop_select (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_target(head_target),
    .head_local_id(head_local_id),
    .head_set(head_set),
    .head_line_tag(head_line_tag),
    .head_record(head_record),
    .snoop_sent(snoop_sent_q),
    .pop(pop),
    .sent_push(sent_push),
    .sent_push_id(sent_push_id),
    .record_write(write_enable),
    .record_address(write_address),
    .record_data(write_data),
    .record_mask(write_mask),
    .snoop_credit(snoop_credit),
    .snoop_valid(snoop_valid),
    .snoop_payload(snoop_payload)
  );

  engine_sent_queue u_sent_queue (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .push(sent_push),
    .push_id(sent_push_id),
    .pop(snoop_sent_q),
    .head_id(sent_id)
  );

  // COUNTERS
  engine_counters #(
    .LANE_LOWS(LANE_LOWS),
    .LANE_HIGHS(LANE_HIGHS)
  ) u_counters (
    .clk(clk),
    .rst_n(rst_n_q),
    .lane_low(ack_valid_q),
    .lane_high(ack_id_q),
    .lane_out_of_range(ack_out_of_range_q),
    .start_valid(start_valid),
    .notice_valid(notice_valid),
    .message_local_id(message_local_id),
    .message_expected(message_expected),
    .sent_valid(snoop_sent_q),
    .sent_id(sent_id),
    .complete(complete),
    .error_clear(error_clear_q),
    .ready(ready),
    .error_excess(error_excess),
    .error_idle(error_idle)
  );

  // RECORDS
  record_file u_record_file (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  // COMPLETION
  engine_completion u_completion (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .ready(ready),
    .cmp_credit(cmp_credit_q),
    .resp_credit(resp_credit_q),
    .record_word(read_data),
    .complete(complete),
    .record_read(read_enable),
    .record_address(read_address),
    .cmp_valid(cmp_valid),
    .cmp_payload(cmp_payload),
    .resp_valid(resp_valid),
    .resp_payload(resp_payload)
  );

endmodule
