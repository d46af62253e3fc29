// Request queue of a directory bank behind the request port register.
module bank_request_queue
  import banting_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,
  input  logic          push,           // req_valid port
  input  bank_request_t push_request,   // req_payload port
  input  logic          pop,
  output logic          head_valid,
  output bank_request_t head_request,
  output logic          credit          // req_credit port
);

  logic arrival_valid;
  bank_request_t arrival;

  // PORT REGISTER
  // The payload bus is shared by the four banks, so it is captured every
  // cycle and only req_valid says whether the beat belongs to this bank.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    arrival <= push_request;
  end

  // QUEUE
  // The top holds one credit per request that the port register, the head
  // and the body can hold together. A request that finds the queue empty is
  // issued straight from the port register.
  bank_queue #(
    .WIDTH($bits(bank_request_t)),
    .DEPTH(REQUEST_QUEUE_DEPTH - 1),
    .BYPASS(1'b1)
  ) u_queue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .arrival_valid(arrival_valid),
    .arrival(arrival),
    .pop(pop),
    .head_valid(head_valid),
    .head(head_request)
  );

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
