// One station of the neighbouring slice's fill bus, without reset.
module fill_station
  import banting_pkg::*;
(
  input  logic                  clk,
  input  logic [FILL_WIDTH-1:0] data_in,
  output logic [FILL_WIDTH-1:0] data_out
);

  // The fill bus has no ready, so it passes during either reset.
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
