// Sending side of a four-phase request and acknowledge handshake between clock domains.
module handshake_sender #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             start,
  input  logic [WIDTH-1:0] start_data,
  output logic             request,
  output logic [WIDTH-1:0] hold_data,
  input  logic             acknowledge,   // other clock domain
  output logic             idle
);

  logic acknowledge_sync;
  logic load;

  sync_2ff u_acknowledge_sync (
    .clk(clk),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  // REQUEST
  // A new transfer waits for the acknowledge of the last one to fall, also
  // after a reset of this side in the middle of a transfer.
  assign idle = ~request & ~acknowledge_sync;
  assign load = reset_n & start & idle;

  always_ff @(posedge clk) begin
    request <= reset_n & ~acknowledge_sync & (request | start);
  end

  // HOLD REGISTER
  // No reset, so a reset of this side never changes data that the receiver
  // may be capturing.
  always_ff @(posedge clk) begin
    if (load) begin
      hold_data <= start_data;
    end
  end

endmodule
