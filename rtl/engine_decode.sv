// One-hot decoder of an index, qualified by its valid, built from two predecoded halves.
module engine_decode #(
  parameter int INDEX_WIDTH = 7,
  parameter int OUTPUTS = 64
) (
  input  logic                   valid,
  input  logic [INDEX_WIDTH-1:0] index,
  output logic [OUTPUTS-1:0]     onehot
);

  localparam int LOW_WIDTH = INDEX_WIDTH / 2;
  localparam int HIGH_WIDTH = INDEX_WIDTH - LOW_WIDTH;

  logic [(1 << LOW_WIDTH)-1:0]  low;
  logic [(1 << HIGH_WIDTH)-1:0] high;

  // PREDECODE
  always_comb begin
    low = '0;
    low[index[LOW_WIDTH-1:0]] = 1'b1;
    high = '0;
    high[index[INDEX_WIDTH-1:LOW_WIDTH]] = valid;
  end

  // OUTPUTS
  for (genvar output_index = 0; output_index < OUTPUTS; output_index++) begin : g_output
    assign onehot[output_index] = high[output_index >> LOW_WIDTH] & low[output_index % (1 << LOW_WIDTH)];
  end

endmodule
