// Transaction record file, one two-port register file macro.
module record_file (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .wclk(clk),
    .rclk(clk),
    .waddr_in(write_address),
    .wen_in(write_enable),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .rdata_out(read_data)
  );

endmodule
