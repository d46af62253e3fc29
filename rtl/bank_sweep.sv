// Reset sweep of a directory bank: writes every set invalid, then raises ready.
module bank_sweep
  import banting_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  output logic                 sweep_write,
  output logic [SET_WIDTH-1:0] sweep_set,
  output logic                 ready
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_set <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == SET_WIDTH'(SETS - 1)) begin
        ready <= 1'b1;
      end
    end
  end

  assign sweep_write = reset_n & ~ready;

endmodule
