// Credit counter kept as a thermometer, so the available bit is a flop and an update is one shift.
module engine_credit_counter #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic take,                          // only while available is high
  input  logic give,
  output logic available
);

  logic [DEPTH-1:0] level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '1;
    end else if (take & ~give) begin
      level <= level >> 1;
    end else if (give & ~take) begin
      level <= {level[DEPTH-2:0], 1'b1};
    end
  end

  assign available = level[0];

endmodule
