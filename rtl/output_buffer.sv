// Two-entry port buffer whose first entry is the port register.
module output_buffer #(
  parameter int WIDTH = 17
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,                          // only while room is high
  input  logic [WIDTH-1:0] push_data,
  output logic room,                          // at most one entry held
  output logic port_valid,
  output logic [WIDTH-1:0] port_data,
  input  logic port_ready,
  output logic sent
);

  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic port_load;
  logic spare_load;
  logic spare_clk;

  assign room = ~spare_valid;
  assign sent = port_valid & port_ready;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      port_valid <= (port_valid & ~port_ready) | spare_valid | push;
      spare_valid <= port_valid & ~port_ready & (spare_valid | push);
    end
  end

  // PORT REGISTER
  // The ready pin is only the hold enable here, so a beat shown while ready
  // is low stays on the port unchanged.
  assign port_load = (~port_valid | port_ready) & (spare_valid | push);

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_data <= spare_valid ? spare_data : push_data;
    end
  end

  // SPARE ENTRY
  assign spare_load = push & port_valid & ~spare_valid;

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .reset(~rst_n),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
  end

endmodule
