// Issue stage of a directory bank: picks a completion or a request and loads the B1 registers.
module bank_issue
  import banting_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           enable,               // the reset sweep has finished
  input  logic                           request_valid,
  input  bank_request_t                  request,
  output logic                           request_pop,
  input  logic                           completion_valid,
  input  logic [LOCAL_ID_WIDTH-1:0]      completion_local_id,
  input  logic                           completion_grant_exclusive,
  input  logic [LINE_TAG_WIDTH-1:0]      completion_new_tag,
  input  logic [CORE_WIDTH-1:0]          completion_requester,
  input  logic [SET_WIDTH-1:0]           completion_set,
  input  logic [2:0]                     completion_way,
  output logic                           completion_pop,
  input  logic [2:0]                     later_valid,          // ops in B2, B3 and B4
  input  logic [2:0][SET_WIDTH-1:0]      later_set,
  input  logic [WAYS/2-1:0]              b3_write_macro,       // write plan of the op in B3
  input  logic                           response_credit,      // resp_credit port
  input  logic                           response_release,     // the op in B4 sent no response
  output logic                           b1_valid,
  output logic                           b1_completion,
  output bank_request_t                  b1_request,
  output logic [2:0]                     b1_way,
  output logic [LOCAL_ID_WIDTH-1:0]      b1_local_id,
  output logic                           b1_grant_exclusive,
  output logic [WAYS/2-1:0]              b1_read_macro
);

  localparam int CREDIT_WIDTH = $clog2(BANK_RESPONSE_DEPTH + 1);

  logic response_credit_q;
  logic [CREDIT_WIDTH-1:0] response_credits;
  logic request_conflict;
  logic completion_conflict;
  logic completion_macro_busy;
  logic completion_go;
  logic request_go;
  logic [WAYS/2-1:0] completion_macro;

  // SET INTERLOCK
  always_comb begin
    request_conflict = b1_valid & (b1_request.set == request.set);
    completion_conflict = b1_valid & (b1_request.set == completion_set);
    for (int s = 0; s < 3; s++) begin
      request_conflict = request_conflict | (later_valid[s] & (later_set[s] == request.set));
      completion_conflict = completion_conflict | (later_valid[s] & (later_set[s] == completion_set));
    end
  end

  // ARRAY SLOT CHECK
  // The op in B3 writes in the cycle this op reads. A request reads every
  // macro, a completion only the one that holds its way.
  always_comb begin
    completion_macro = '0;
    completion_macro[completion_way[2:1]] = 1'b1;
  end

  assign completion_macro_busy = |(b3_write_macro & completion_macro);

  // SELECTION
  // A waiting completion holds every request back, even while it waits
  // itself, so the request side never depends on the completion's checks.
  // A completion waits at most until the ops of its set leave B4.
  assign completion_go = enable & completion_valid & ~completion_conflict & ~completion_macro_busy;
  assign request_go = enable & request_valid & ~completion_valid & ~request_conflict & ~(|b3_write_macro) & (response_credits != '0);
  assign completion_pop = completion_go;
  assign request_pop = request_go;

  // RESPONSE CREDITS
  // A request reserves its response slot at issue and gets it back at B4
  // when it sends no response.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_credit_q <= 1'b0;
      response_credits <= CREDIT_WIDTH'(BANK_RESPONSE_DEPTH);
    end else begin
      response_credit_q <= response_credit;
      response_credits <= response_credits + CREDIT_WIDTH'(response_credit_q) + CREDIT_WIDTH'(response_release) - CREDIT_WIDTH'(request_go);
    end
  end

  // B1 REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b1_valid <= 1'b0;
      b1_read_macro <= '0;
    end else begin
      b1_valid <= completion_go | request_go;
      b1_read_macro <= completion_go ? completion_macro : {(WAYS / 2){request_go}};
    end
  end

  // A completion carries its requester and new tag in the request fields.
  // The fields follow completion_valid, which is early, since a request
  // never issues while a completion waits.
  always_ff @(posedge clk) begin
    b1_completion <= completion_valid;
    b1_request.opcode <= request.opcode;
    b1_request.req_tag <= request.req_tag;
    b1_request.core <= completion_valid ? completion_requester : request.core;
    b1_request.set <= completion_valid ? completion_set : request.set;
    b1_request.line_tag <= completion_valid ? completion_new_tag : request.line_tag;
    b1_way <= completion_way;
    b1_local_id <= completion_local_id;
    b1_grant_exclusive <= completion_grant_exclusive;
  end

endmodule
