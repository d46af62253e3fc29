// Receiving side of a four-phase request and acknowledge handshake between clock domains.
module handshake_receiver (
  input  logic clk,
  input  logic reset_n,
  input  logic request,       // other clock domain
  output logic acknowledge,
  output logic capture
);

  logic request_sync;

  sync_2ff u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  // A request still high after a reset of this side is served again, which
  // repeats a register write at most once.
  assign capture = request_sync & ~acknowledge;

  always_ff @(posedge clk) begin
    acknowledge <= reset_n & request_sync;
  end

endmodule
