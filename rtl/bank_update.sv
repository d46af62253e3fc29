// Way select stage of a directory bank: outcome, next entry, response and engine message into the B4 registers.
module bank_update
  import banting_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  b3_valid,
  input  logic                                  b3_completion,
  input  logic [SET_WIDTH-1:0]                  b3_set,
  input  logic [LINE_TAG_WIDTH-1:0]             b3_line_tag,
  input  logic [CORE_WIDTH-1:0]                 b3_core,
  input  logic [7:0]                            b3_req_tag,
  input  logic [LOCAL_ID_WIDTH-1:0]             b3_local_id,
  input  logic                                  b3_grant_exclusive,
  input  logic [WAYS/2-1:0][2*$bits(directory_entry_t)-1:0] b3_word,
  input  logic [WAYS-1:0]                       b3_target,
  input  logic                                  b3_op_shared,
  input  logic                                  b3_op_exclusive,
  input  logic                                  b3_op_writeback,
  input  logic                                  b3_op_notice,
  input  logic                                  b3_hit,
  input  logic                                  b3_hit_pending,
  input  logic                                  b3_hit_shared_one,
  input  logic                                  b3_hit_shared_many,
  input  logic                                  b3_hit_exclusive,
  input  logic                                  b3_hit_owner,
  input  logic                                  b3_free_way,
  input  logic                                  b3_no_way,
  input  logic                                  b3_install_match,
  input  logic [WAYS/2-1:0]                     b3_write_macro,
  input  logic                                  free_valid,      // transaction table
  input  logic [LOCAL_ID_WIDTH-1:0]             free_id,
  output logic                                  prepare,
  output logic                                  allocate,
  output logic [SET_WIDTH-1:0]                  allocate_set,
  output logic [2:0]                            allocate_way,
  output logic                                  allocate_install,
  output logic [LINE_TAG_WIDTH-1:0]             allocate_tag,
  output logic                                  release_id,
  output logic [LOCAL_ID_WIDTH-1:0]             release_local_id,
  input  logic                                  snoop_credit,    // snoop_credit port
  output logic                                  b4_valid,
  output logic [SET_WIDTH-1:0]                  b4_set,
  output logic [WAYS/2-1:0]                     b4_write_macro,
  output logic [2*$bits(directory_entry_t)-1:0] b4_write_word,
  output logic                                  b4_response_release,
  output logic                                  resp_valid,
  output bank_response_t                        resp_payload,
  output logic                                  msg_valid,
  output engine_message_t                       msg_payload
);

  localparam int ENTRY_WIDTH = $bits(directory_entry_t);
  localparam int CREDIT_WIDTH = $clog2(SNOOP_FIFO_DEPTH + 1);

  directory_entry_t entry [WAYS];
  directory_entry_t selected;
  logic [2*ENTRY_WIDTH-1:0] base_word;
  logic target_odd;
  logic victim_broadcast;

  logic request;
  logic op_access;
  logic op_release;
  logic op_unknown;
  logic hit_ready;
  logic join_shared;
  logic directed_needed;
  logic broadcast_needed;
  logic needs_way;
  logic install_now;
  logic eviction;
  logic start_needed;
  logic start_possible;
  logic start;
  logic grant;
  logic decrement;
  logic notice;
  logic retry;
  logic write;
  logic respond;

  logic [COUNT_WIDTH-1:0] count_less;
  directory_entry_t owned_entry;
  directory_entry_t shared_entry;
  directory_entry_t pending_entry;
  directory_entry_t decrement_entry;
  directory_entry_t new_entry;
  bank_response_t response;
  engine_message_t message;

  logic snoop_credit_q;
  logic [CREDIT_WIDTH-1:0] snoop_credits;

  // WAY SELECT
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign entry[w] = b3_word[w / 2][(w % 2) * ENTRY_WIDTH +: ENTRY_WIDTH];
  end

  always_comb begin
    selected = '0;
    for (int w = 0; w < WAYS; w++) begin
      selected = selected | (b3_target[w] ? entry[w] : '0);
    end
  end

  always_comb begin
    allocate_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      allocate_way = allocate_way | (b3_target[w] ? 3'(w) : 3'd0);
    end
  end

  assign target_odd = allocate_way[0];

  // The partner entry of the written way comes from the word read in B1
  always_comb begin
    base_word = '0;
    for (int m = 0; m < WAYS / 2; m++) begin
      base_word = base_word | (b3_write_macro[m] ? b3_word[m] : '0);
    end
  end

  // OUTCOME
  assign request = b3_valid & ~b3_completion;
  assign op_access = b3_op_shared | b3_op_exclusive;
  assign op_release = b3_op_writeback | b3_op_notice;
  assign op_unknown = ~op_access & ~op_release;
  assign hit_ready = b3_hit & ~b3_hit_pending;

  assign join_shared = hit_ready & b3_op_shared & (b3_hit_shared_many | (b3_hit_shared_one & ~b3_hit_owner));
  assign directed_needed = hit_ready & ~b3_hit_owner & ((b3_op_shared & b3_hit_exclusive) | (b3_op_exclusive & (b3_hit_shared_one | b3_hit_exclusive)));
  assign broadcast_needed = hit_ready & b3_op_exclusive & b3_hit_shared_many;
  assign needs_way = ~b3_hit & op_access;
  assign install_now = needs_way & ~b3_install_match & b3_free_way;
  assign eviction = needs_way & ~b3_install_match & ~b3_free_way & ~b3_no_way;
  assign start_needed = directed_needed | broadcast_needed | eviction;
  assign start_possible = free_valid & (snoop_credits != '0);

  assign start = request & start_needed & start_possible;
  assign grant = request & ((hit_ready & op_access & ~directed_needed & ~broadcast_needed) | install_now);
  assign decrement = request & hit_ready & op_release;
  assign notice = request & b3_hit_pending & op_release;
  assign retry = request & (op_unknown | (op_access & (b3_hit_pending | (needs_way & (b3_install_match | b3_no_way)) | (start_needed & ~start_possible))));
  assign write = (b3_valid & b3_completion) | start | grant | decrement;
  assign respond = retry | grant | (request & b3_op_writeback);

  // NEXT ENTRY
  // A grant, an install and a completion leave one holder. A completion's new
  // tag is the line's own tag unless it installs.
  assign owned_entry.line_tag = b3_line_tag;
  assign owned_entry.state = (b3_completion ? b3_grant_exclusive : b3_op_exclusive) ? STATE_EXCLUSIVE : STATE_SHARED_ONE;
  assign owned_entry.owner = b3_core;
  assign owned_entry.count = COUNT_WIDTH'(1);

  assign shared_entry.line_tag = selected.line_tag;
  assign shared_entry.state = STATE_SHARED_MANY;
  assign shared_entry.owner = selected.owner;
  assign shared_entry.count = selected.count + 1'b1;

  // While pending, the count field holds the local transaction id
  assign pending_entry.line_tag = selected.line_tag;
  assign pending_entry.state = STATE_PENDING;
  assign pending_entry.owner = '0;
  assign pending_entry.count = COUNT_WIDTH'(free_id);

  assign count_less = selected.count - 1'b1;
  assign decrement_entry.line_tag = selected.line_tag;
  assign decrement_entry.state = (count_less == '0) ? STATE_INVALID : selected.state;
  assign decrement_entry.owner = selected.owner;
  assign decrement_entry.count = count_less;

  always_comb begin
    if (start_needed & ~b3_completion) begin
      new_entry = pending_entry;
    end else if (join_shared & ~b3_completion) begin
      new_entry = shared_entry;
    end else if (decrement) begin
      new_entry = decrement_entry;
    end else begin
      new_entry = owned_entry;
    end
  end

  // RESPONSE
  assign response.req_tag = b3_req_tag;
  assign response.core = b3_core;

  always_comb begin
    if (retry) begin
      response.opcode = RESP_RETRY;
    end else if (b3_op_writeback) begin
      response.opcode = RESP_WRITEBACK_ACK;
    end else if (b3_op_shared) begin
      response.opcode = RESP_GRANT_SHARED;
    end else begin
      response.opcode = RESP_GRANT_EXCLUSIVE;
    end
  end

  // ENGINE MESSAGE
  // A start names the line hit or the victim. A notice names only the id
  // that the pending line holds.
  assign victim_broadcast = selected.state == STATE_SHARED_MANY;

  assign message.is_notice = notice;
  assign message.local_id = notice ? selected.count[LOCAL_ID_WIDTH-1:0] : free_id;
  assign message.broadcast = victim_broadcast;
  assign message.target = victim_broadcast ? '0 : selected.owner;
  assign message.set = b3_set;
  assign message.line_tag = selected.line_tag;
  assign message.expected = victim_broadcast ? selected.count : COUNT_WIDTH'(1);
  assign message.record.requester = b3_core;
  assign message.record.req_tag = b3_req_tag;
  assign message.record.grant_exclusive = b3_op_exclusive;
  assign message.record.install = ~b3_hit;
  assign message.record.new_tag = b3_line_tag;

  // TRANSACTION TABLE
  assign prepare = request;
  assign allocate = start;
  assign allocate_set = b3_set;
  assign allocate_install = ~b3_hit;
  assign allocate_tag = b3_line_tag;
  assign release_id = b3_valid & b3_completion;
  assign release_local_id = b3_local_id;

  // SNOOP CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snoop_credit_q <= 1'b0;
      snoop_credits <= CREDIT_WIDTH'(SNOOP_FIFO_DEPTH);
    end else begin
      snoop_credit_q <= snoop_credit;
      snoop_credits <= snoop_credits + CREDIT_WIDTH'(snoop_credit_q) - CREDIT_WIDTH'(start);
    end
  end

  // B4 REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b4_valid <= 1'b0;
      b4_write_macro <= '0;
      b4_response_release <= 1'b0;
      resp_valid <= 1'b0;
      msg_valid <= 1'b0;
    end else begin
      b4_valid <= b3_valid;
      b4_write_macro <= write ? b3_write_macro : '0;
      b4_response_release <= request & ~respond;
      resp_valid <= respond;
      msg_valid <= start | notice;
    end
  end

  always_ff @(posedge clk) begin
    b4_set <= b3_set;
    b4_write_word[ENTRY_WIDTH-1:0] <= target_odd ? base_word[ENTRY_WIDTH-1:0] : new_entry;
    b4_write_word[2*ENTRY_WIDTH-1:ENTRY_WIDTH] <= target_odd ? new_entry : base_word[2*ENTRY_WIDTH-1:ENTRY_WIDTH];
    resp_payload <= response;
    msg_payload <= message;
  end

endmodule
