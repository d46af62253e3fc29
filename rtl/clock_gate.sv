// Integrated clock gate of the kit behind a wrapper.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,        // active high: gated flops are clocked while their domain is in reset
  input  logic test_enable,  // scan_en
  output logic gated_clk
);

  logic cell_enable;

  assign cell_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(cell_enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
