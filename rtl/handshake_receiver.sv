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

  // The acknowledge is held high through a reset of this side, so a request
  // that is still high when the reset ends is closed without being served.
  // It may be a write that the reset cut, or the power-up value of a sender
  // whose clock has not run.
  assign capture = request_sync & ~acknowledge;

  always_ff @(posedge clk) begin
    acknowledge <= ~reset_n | request_sync;
  end

endmodule
