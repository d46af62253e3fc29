// Queue entry array with one clock gate per entry and a read mux.
module entry_array #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int INDEX_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic clk,
  input  logic reset,                         // active high, opens the gates during reset
  input  logic scan_en,
  input  logic write_enable,
  input  logic [INDEX_WIDTH-1:0] write_index,
  input  logic [WIDTH-1:0] write_data,
  input  logic [INDEX_WIDTH-1:0] read_index,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] entries [DEPTH];

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [WIDTH-1:0] value;

    assign entry_enable = write_enable & (write_index == INDEX_WIDTH'(i));

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .reset(reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entries[i] = value;
  end

  assign read_data = entries[read_index];

endmodule
