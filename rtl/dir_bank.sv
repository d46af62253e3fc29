// Directory bank: eight ways by 256 sets in four macros, with its lookup pipeline and transaction table.
module dir_bank
  import banting_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_CHAINS-1:0]          scan_in,        // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0]          scan_out,
  input  logic                            req_valid,
  input  logic [BANK_REQUEST_WIDTH-1:0]   req_payload,
  output logic                            req_credit,
  output logic                            resp_valid,
  output logic [BANK_RESPONSE_WIDTH-1:0]  resp_payload,
  input  logic                            resp_credit,
  output logic                            msg_valid,
  output logic [ENGINE_MESSAGE_WIDTH-1:0] msg_payload,
  input  logic                            snoop_credit,
  input  logic                            cmp_valid,
  input  logic [COMPLETION_WIDTH-1:0]     cmp_payload,
  output logic                            cmp_credit,
  output logic                            ready
);

  localparam int ARRAYS = WAYS / 2;
  localparam int WORD_WIDTH = 2 * $bits(directory_entry_t);

  logic reset_n;
  logic sweep_write;
  logic [SET_WIDTH-1:0] sweep_set;

  logic request_valid;
  bank_request_t request;
  logic request_pop;
  logic completion_valid;
  logic [LOCAL_ID_WIDTH-1:0] completion_local_id;
  logic completion_grant_exclusive;
  logic [LINE_TAG_WIDTH-1:0] completion_new_tag;
  logic [CORE_WIDTH-1:0] completion_requester;
  logic [SET_WIDTH-1:0] completion_set;
  logic [2:0] completion_way;
  logic completion_pop;
  logic [LOCAL_ID_WIDTH-1:0] lookup_id;
  logic [SET_WIDTH-1:0] lookup_set;
  logic [2:0] lookup_way;

  logic b1_valid;
  logic b1_completion;
  bank_request_t b1_request;
  logic [2:0] b1_way;
  logic [LOCAL_ID_WIDTH-1:0] b1_local_id;
  logic b1_grant_exclusive;
  logic [ARRAYS-1:0] b1_read_macro;

  logic [ARRAYS-1:0][WORD_WIDTH-1:0] read_word;
  logic b2_valid;
  logic [SET_WIDTH-1:0] b2_set;
  logic [LINE_TAG_WIDTH-1:0] b2_tag;
  logic install_match;

  logic b3_valid;
  logic b3_completion;
  logic [SET_WIDTH-1:0] b3_set;
  logic [LINE_TAG_WIDTH-1:0] b3_line_tag;
  logic [CORE_WIDTH-1:0] b3_core;
  logic [7:0] b3_req_tag;
  logic [LOCAL_ID_WIDTH-1:0] b3_local_id;
  logic b3_grant_exclusive;
  logic [ARRAYS-1:0][WORD_WIDTH-1:0] b3_word;
  logic [WAYS-1:0] b3_target;
  logic b3_op_shared;
  logic b3_op_exclusive;
  logic b3_op_writeback;
  logic b3_op_notice;
  logic b3_hit;
  logic b3_hit_pending;
  logic b3_hit_shared_one;
  logic b3_hit_shared_many;
  logic b3_hit_exclusive;
  logic b3_hit_owner;
  logic b3_free_way;
  logic b3_no_way;
  logic b3_install_match;
  logic [ARRAYS-1:0] b3_write_macro;

  logic free_valid;
  logic [LOCAL_ID_WIDTH-1:0] free_id;
  logic prepare;
  logic allocate;
  logic [SET_WIDTH-1:0] allocate_set;
  logic [2:0] allocate_way;
  logic allocate_install;
  logic [LINE_TAG_WIDTH-1:0] allocate_tag;
  logic release_id;
  logic [LOCAL_ID_WIDTH-1:0] release_local_id;

  logic b4_valid;
  logic [SET_WIDTH-1:0] b4_set;
  logic [ARRAYS-1:0] b4_write_macro;
  logic [WORD_WIDTH-1:0] b4_write_word;
  logic b4_response_release;
  bank_response_t response;
  engine_message_t message;

  logic [WORD_WIDTH-1:0] array_data;

  // RESET AND SWEEP
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  bank_sweep u_sweep (
    .clk(clk),
    .reset_n(reset_n),
    .sweep_write(sweep_write),
    .sweep_set(sweep_set),
    .ready(ready)
  );

  // QUEUES
  bank_request_queue u_request_queue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(req_valid),
    .push_request(req_payload),
    .pop(request_pop),
    .head_valid(request_valid),
    .head_request(request),
    .credit(req_credit)
  );

  bank_completion_queue u_completion_queue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(cmp_valid),
    .push_completion(cmp_payload),
    .lookup_id(lookup_id),
    .lookup_set(lookup_set),
    .lookup_way(lookup_way),
    .pop(completion_pop),
    .head_valid(completion_valid),
    .head_local_id(completion_local_id),
    .head_grant_exclusive(completion_grant_exclusive),
    .head_new_tag(completion_new_tag),
    .head_requester(completion_requester),
    .head_set(completion_set),
    .head_way(completion_way),
    .credit(cmp_credit)
  );

  // B0 ISSUE
  bank_issue u_issue (
    .clk(clk),
    .reset_n(reset_n),
    .enable(ready),
    .request_valid(request_valid),
    .request(request),
    .request_pop(request_pop),
    .completion_valid(completion_valid),
    .completion_local_id(completion_local_id),
    .completion_grant_exclusive(completion_grant_exclusive),
    .completion_new_tag(completion_new_tag),
    .completion_requester(completion_requester),
    .completion_set(completion_set),
    .completion_way(completion_way),
    .completion_pop(completion_pop),
    .later_valid({b4_valid, b3_valid, b2_valid}),
    .later_set({b4_set, b3_set, b2_set}),
    .b3_write_macro(b3_write_macro),
    .response_credit(resp_credit),
    .response_release(b4_response_release),
    .b1_valid(b1_valid),
    .b1_completion(b1_completion),
    .b1_request(b1_request),
    .b1_way(b1_way),
    .b1_local_id(b1_local_id),
    .b1_grant_exclusive(b1_grant_exclusive),
    .b1_read_macro(b1_read_macro)
  );

  // B1 READ AND B4 WRITE
  // The sweep owns every macro until ready. Afterwards a B4 write and a B1
  // read never meet on one macro, because issue checks the B3 write plan.
  assign array_data = sweep_write ? '0 : b4_write_word;

  for (genvar m = 0; m < ARRAYS; m++) begin : g_array
    logic [SET_WIDTH-1:0] address;

    always_comb begin
      if (sweep_write) begin
        address = sweep_set;
      end else if (b4_write_macro[m]) begin
        address = b4_set;
      end else begin
        address = b1_request.set;
      end
    end

    directory_array u_array (
      .rd_out(read_word[m]),
      .addr_in(address),
      .we_in(sweep_write | b4_write_macro[m]),
      .wd_in(array_data),
      .clk(clk),
      .ce_in(sweep_write | b4_write_macro[m] | b1_read_macro[m])
    );
  end

  // B2 TAG COMPARE
  bank_lookup u_lookup (
    .clk(clk),
    .reset_n(reset_n),
    .b1_valid(b1_valid),
    .b1_completion(b1_completion),
    .b1_request(b1_request),
    .b1_way(b1_way),
    .b1_local_id(b1_local_id),
    .b1_grant_exclusive(b1_grant_exclusive),
    .read_word(read_word),
    .b2_valid(b2_valid),
    .b2_set(b2_set),
    .b2_tag(b2_tag),
    .install_match(install_match),
    .b3_valid(b3_valid),
    .b3_completion(b3_completion),
    .b3_set(b3_set),
    .b3_line_tag(b3_line_tag),
    .b3_core(b3_core),
    .b3_req_tag(b3_req_tag),
    .b3_local_id(b3_local_id),
    .b3_grant_exclusive(b3_grant_exclusive),
    .b3_word(b3_word),
    .b3_target(b3_target),
    .b3_op_shared(b3_op_shared),
    .b3_op_exclusive(b3_op_exclusive),
    .b3_op_writeback(b3_op_writeback),
    .b3_op_notice(b3_op_notice),
    .b3_hit(b3_hit),
    .b3_hit_pending(b3_hit_pending),
    .b3_hit_shared_one(b3_hit_shared_one),
    .b3_hit_shared_many(b3_hit_shared_many),
    .b3_hit_exclusive(b3_hit_exclusive),
    .b3_hit_owner(b3_hit_owner),
    .b3_free_way(b3_free_way),
    .b3_no_way(b3_no_way),
    .b3_install_match(b3_install_match),
    .b3_write_macro(b3_write_macro)
  );

  // TRANSACTION TABLE
  bank_transaction_table u_table (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .prepare(prepare),
    .allocate(allocate),
    .allocate_set(allocate_set),
    .allocate_way(allocate_way),
    .allocate_install(allocate_install),
    .allocate_tag(allocate_tag),
    .free_valid(free_valid),
    .free_id(free_id),
    .release_id(release_id),
    .release_local_id(release_local_id),
    .lookup_id(lookup_id),
    .lookup_set(lookup_set),
    .lookup_way(lookup_way),
    .match_set(b2_set),
    .match_tag(b2_tag),
    .match(install_match)
  );

  // B3 WAY SELECT AND B4 REGISTERS
  bank_update u_update (
    .clk(clk),
    .reset_n(reset_n),
    .b3_valid(b3_valid),
    .b3_completion(b3_completion),
    .b3_set(b3_set),
    .b3_line_tag(b3_line_tag),
    .b3_core(b3_core),
    .b3_req_tag(b3_req_tag),
    .b3_local_id(b3_local_id),
    .b3_grant_exclusive(b3_grant_exclusive),
    .b3_word(b3_word),
    .b3_target(b3_target),
    .b3_op_shared(b3_op_shared),
    .b3_op_exclusive(b3_op_exclusive),
    .b3_op_writeback(b3_op_writeback),
    .b3_op_notice(b3_op_notice),
    .b3_hit(b3_hit),
    .b3_hit_pending(b3_hit_pending),
    .b3_hit_shared_one(b3_hit_shared_one),
    .b3_hit_shared_many(b3_hit_shared_many),
    .b3_hit_exclusive(b3_hit_exclusive),
    .b3_hit_owner(b3_hit_owner),
    .b3_free_way(b3_free_way),
    .b3_no_way(b3_no_way),
    .b3_install_match(b3_install_match),
    .b3_write_macro(b3_write_macro),
    .free_valid(free_valid),
    .free_id(free_id),
    .prepare(prepare),
    .allocate(allocate),
    .allocate_set(allocate_set),
    .allocate_way(allocate_way),
    .allocate_install(allocate_install),
    .allocate_tag(allocate_tag),
    .release_id(release_id),
    .release_local_id(release_local_id),
    .snoop_credit(snoop_credit),
    .b4_valid(b4_valid),
    .b4_set(b4_set),
    .b4_write_macro(b4_write_macro),
    .b4_write_word(b4_write_word),
    .b4_response_release(b4_response_release),
    .resp_valid(resp_valid),
    .resp_payload(response),
    .msg_valid(msg_valid),
    .msg_payload(message)
  );

  assign resp_payload = response;
  assign msg_payload = message;

  // SCAN
  assign scan_out = '0;

endmodule
