// Core reset synchronizer and the pipeline register that feeds the partitions.
module reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic synchronized;

  sync_2ff u_sync (
    .clk(clk),
    .data_in(rst_n),
    .data_out(synchronized)
  );

  always_ff @(posedge clk) begin
    reset_n <= synchronized;
  end

endmodule
