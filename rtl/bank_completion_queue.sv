// Completion queue of a directory bank, holding each completion with its set and way.
module bank_completion_queue
  import banting_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      push,              // cmp_valid port
  input  completion_t               push_completion,   // cmp_payload port
  output logic [LOCAL_ID_WIDTH-1:0] lookup_id,
  input  logic [SET_WIDTH-1:0]      lookup_set,
  input  logic [2:0]                lookup_way,
  input  logic                      pop,
  output logic                      head_valid,
  output logic [LOCAL_ID_WIDTH-1:0] head_local_id,
  output logic                      head_grant_exclusive,
  output logic [LINE_TAG_WIDTH-1:0] head_new_tag,
  output logic [CORE_WIDTH-1:0]     head_requester,
  output logic [SET_WIDTH-1:0]      head_set,
  output logic [2:0]                head_way,
  output logic                      credit             // cmp_credit port
);

  typedef struct packed {
    logic [LOCAL_ID_WIDTH-1:0] local_id;
    logic grant_exclusive;
    logic [LINE_TAG_WIDTH-1:0] new_tag;
    logic [CORE_WIDTH-1:0] requester;
    logic [SET_WIDTH-1:0] set;
    logic [2:0] way;
  } queued_completion_t;

  logic arrival_valid;
  // The install bit is not kept: the table marks installs, and the new tag
  // equals the line's own tag when there is none.
  /* verilator lint_off UNUSEDSIGNAL */
  completion_t arrival;
  /* verilator lint_on UNUSEDSIGNAL */
  queued_completion_t arrival_entry;
  queued_completion_t head;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    arrival <= push_completion;
  end

  // TABLE LOOKUP
  // The set and way are looked up on arrival so that issue reads them from flops
  assign lookup_id = arrival.local_id;
  assign arrival_entry.local_id = arrival.local_id;
  assign arrival_entry.grant_exclusive = arrival.grant_exclusive;
  assign arrival_entry.new_tag = arrival.new_tag;
  assign arrival_entry.requester = arrival.requester;
  assign arrival_entry.set = lookup_set;
  assign arrival_entry.way = lookup_way;

  // QUEUE
  // The engine holds one credit per completion that the port register, the
  // head and the body can hold together.
  bank_queue #(
    .WIDTH($bits(queued_completion_t)),
    .DEPTH(COMPLETION_QUEUE_DEPTH - 1),
    .BYPASS(1'b0)
  ) u_queue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .arrival_valid(arrival_valid),
    .arrival(arrival_entry),
    .pop(pop),
    .head_valid(head_valid),
    .head(head)
  );

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // HEAD
  assign head_local_id = head.local_id;
  assign head_grant_exclusive = head.grant_exclusive;
  assign head_new_tag = head.new_tag;
  assign head_requester = head.requester;
  assign head_set = head.set;
  assign head_way = head.way;

endmodule
