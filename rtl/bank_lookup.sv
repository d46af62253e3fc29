// Tag compare stage of a directory bank: hit, victim choice and write plan from the words read in B1.
module bank_lookup
  import banting_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  b1_valid,
  input  logic                                  b1_completion,
  input  bank_request_t                         b1_request,
  input  logic [2:0]                            b1_way,
  input  logic [LOCAL_ID_WIDTH-1:0]             b1_local_id,
  input  logic                                  b1_grant_exclusive,
  input  logic [WAYS/2-1:0][2*$bits(directory_entry_t)-1:0] read_word,
  output logic                                  b2_valid,
  output logic [SET_WIDTH-1:0]                  b2_set,
  output logic [LINE_TAG_WIDTH-1:0]             b2_tag,
  input  logic                                  install_match,   // transaction table
  output logic                                  b3_valid,
  output logic                                  b3_completion,
  output logic [SET_WIDTH-1:0]                  b3_set,
  output logic [LINE_TAG_WIDTH-1:0]             b3_line_tag,
  output logic [CORE_WIDTH-1:0]                 b3_core,
  output logic [7:0]                            b3_req_tag,
  output logic [LOCAL_ID_WIDTH-1:0]             b3_local_id,
  output logic                                  b3_grant_exclusive,
  output logic [WAYS/2-1:0][2*$bits(directory_entry_t)-1:0] b3_word,
  output logic [WAYS-1:0]                       b3_target,       // way hit, victim or the completion's way
  output logic                                  b3_op_shared,
  output logic                                  b3_op_exclusive, // read-exclusive or upgrade
  output logic                                  b3_op_writeback,
  output logic                                  b3_op_notice,
  output logic                                  b3_hit,
  output logic                                  b3_hit_pending,
  output logic                                  b3_hit_shared_one,
  output logic                                  b3_hit_shared_many,
  output logic                                  b3_hit_exclusive,
  output logic                                  b3_hit_owner,    // the requester owns the line hit
  output logic                                  b3_free_way,     // the set has an invalid way
  output logic                                  b3_no_way,       // every way is pending
  output logic                                  b3_install_match,
  output logic [WAYS/2-1:0]                     b3_write_macro   // write plan, read by issue
);

  logic b2_completion;
  bank_request_t b2_request;
  logic [2:0] b2_way;
  logic [LOCAL_ID_WIDTH-1:0] b2_local_id;
  logic b2_grant_exclusive;

  directory_entry_t entry [WAYS];
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_pending;
  logic [WAYS-1:0] way_shared_one;
  logic [WAYS-1:0] way_shared_many;
  logic [WAYS-1:0] way_exclusive;
  logic [WAYS-1:0] way_owner;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0][WAYS-1:0] preferred;
  logic [WAYS-1:0] least_shared;
  logic [WAYS-1:0] lowest_invalid;
  logic [WAYS-1:0] victim;
  logic [WAYS-1:0] completion_way;
  logic [WAYS-1:0] target;
  logic [WAYS/2-1:0] target_macro;
  logic hit;
  logic hit_pending;
  logic free_way;
  logic no_way;
  logic op_shared;
  logic op_exclusive;
  logic op_writeback;
  logic op_notice;
  logic plan_write;

  // B2 REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
    end
  end

  always_ff @(posedge clk) begin
    b2_completion <= b1_completion;
    b2_request <= b1_request;
    b2_way <= b1_way;
    b2_local_id <= b1_local_id;
    b2_grant_exclusive <= b1_grant_exclusive;
  end

  assign b2_set = b2_request.set;
  assign b2_tag = b2_request.line_tag;

  // TAG COMPARE AND STATE DECODE
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign entry[w] = read_word[w / 2][(w % 2) * $bits(directory_entry_t) +: $bits(directory_entry_t)];
    assign way_valid[w] = entry[w].state != STATE_INVALID;
    assign way_pending[w] = entry[w].state == STATE_PENDING;
    assign way_shared_one[w] = entry[w].state == STATE_SHARED_ONE;
    assign way_shared_many[w] = entry[w].state == STATE_SHARED_MANY;
    assign way_exclusive[w] = entry[w].state == STATE_EXCLUSIVE;
    assign way_owner[w] = entry[w].owner == b2_request.core;
    assign way_hit[w] = way_valid[w] & (entry[w].line_tag == b2_request.line_tag);
  end

  assign hit = |way_hit;
  assign hit_pending = |(way_hit & way_pending);

  // VICTIM CHOICE
  // All pairs of counts are compared at once. preferred[i][j] is set when way
  // i is chosen over way j, the lower way winning a tie.
  for (genvar i = 0; i < WAYS; i++) begin : g_row
    for (genvar j = 0; j < WAYS; j++) begin : g_column
      if (i < j) begin : g_compare
        assign preferred[i][j] = entry[i].count <= entry[j].count;
      end else if (i > j) begin : g_mirror
        assign preferred[i][j] = ~preferred[j][i];
      end else begin : g_self
        assign preferred[i][j] = 1'b1;
      end
    end
  end

  // Invalid ways take part here, but lowest_invalid wins whenever one exists
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      least_shared[i] = ~way_pending[i];
      for (int j = 0; j < WAYS; j++) begin
        least_shared[i] = least_shared[i] & (way_pending[j] | preferred[i][j]);
      end
    end
  end

  always_comb begin
    lowest_invalid = '0;
    for (int i = WAYS - 1; i >= 0; i--) begin
      if (!way_valid[i]) begin
        lowest_invalid = '0;
        lowest_invalid[i] = 1'b1;
      end
    end
  end

  assign free_way = ~&way_valid;
  assign no_way = &way_pending;
  assign victim = free_way ? lowest_invalid : least_shared;

  // WRITE PLAN
  always_comb begin
    completion_way = '0;
    completion_way[b2_way] = 1'b1;
  end

  assign target = b2_completion ? completion_way : (way_hit | (hit ? '0 : victim));

  for (genvar m = 0; m < WAYS / 2; m++) begin : g_macro
    assign target_macro[m] = target[2 * m] | target[2 * m + 1];
  end

  assign op_shared = b2_request.opcode == OP_READ_SHARED;
  assign op_exclusive = (b2_request.opcode == OP_READ_EXCLUSIVE) | (b2_request.opcode == OP_UPGRADE);
  assign op_writeback = b2_request.opcode == OP_WRITEBACK;
  assign op_notice = b2_request.opcode == OP_EVICT_NOTICE;

  // The plan may claim a slot that B3 then leaves unused: a start that finds
  // no id or snoop credit is retried without a write.
  assign plan_write = b2_completion | (hit & ~hit_pending & (op_shared | op_exclusive | op_writeback | op_notice)) | (~hit & (op_shared | op_exclusive) & ~install_match & ~no_way);

  // B3 REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b3_valid <= 1'b0;
      b3_write_macro <= '0;
    end else begin
      b3_valid <= b2_valid;
      b3_write_macro <= (b2_valid & plan_write) ? target_macro : '0;
    end
  end

  always_ff @(posedge clk) begin
    b3_completion <= b2_completion;
    b3_set <= b2_request.set;
    b3_line_tag <= b2_request.line_tag;
    b3_core <= b2_request.core;
    b3_req_tag <= b2_request.req_tag;
    b3_local_id <= b2_local_id;
    b3_grant_exclusive <= b2_grant_exclusive;
    b3_word <= read_word;
    b3_target <= target;
    b3_op_shared <= op_shared;
    b3_op_exclusive <= op_exclusive;
    b3_op_writeback <= op_writeback;
    b3_op_notice <= op_notice;
    b3_hit <= hit;
    b3_hit_pending <= hit_pending;
    b3_hit_shared_one <= |(way_hit & way_shared_one);
    b3_hit_shared_many <= |(way_hit & way_shared_many);
    b3_hit_exclusive <= |(way_hit & way_exclusive);
    b3_hit_owner <= |(way_hit & way_owner);
    b3_free_way <= free_way;
    b3_no_way <= no_way;
    b3_install_match <= install_match;
  end

endmodule
