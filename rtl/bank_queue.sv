// In-order queue of a directory bank: a head register in front of a circular body.
module bank_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,                   // body entries
  parameter bit BYPASS = 1'b0,               // the arrival can leave in the cycle it is shown
  localparam int INDEX_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             arrival_valid,
  input  logic [WIDTH-1:0] arrival,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head
);

  logic held_valid;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] body_head;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH:0] body_count;
  logic body_empty;
  logic body_write;
  logic body_read;
  logic held_clk;

  // HEAD
  // The oldest entry always sits in the head register, so the issue stage
  // reads flops and pop only opens the head's clock gate.
  if (BYPASS) begin : g_bypass
    assign head_valid = held_valid | arrival_valid;
    assign head = held_valid ? held : arrival;
  end else begin : g_registered
    assign head_valid = held_valid;
    assign head = held;
  end

  assign body_empty = body_count == '0;
  assign body_read = held_valid & pop & ~body_empty;
  assign body_write = arrival_valid & held_valid & ~(pop & body_empty);

  clock_gate u_head_gate (
    .clk(clk),
    .enable(pop | ~held_valid),
    .reset(~reset_n),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= body_empty ? arrival : body_head;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (held_valid) begin
      held_valid <= ~pop | ~body_empty | arrival_valid;
    end else begin
      held_valid <= arrival_valid & ~(BYPASS & pop);
    end
  end

  // BODY
  entry_array #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_body (
    .clk(clk),
    .reset(~reset_n),
    .scan_en(scan_en),
    .write_enable(body_write),
    .write_index(write_index),
    .write_data(arrival),
    .read_index(read_index),
    .read_data(body_head)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_index <= '0;
      write_index <= '0;
      body_count <= '0;
    end else begin
      if (body_read) begin
        read_index <= (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      if (body_write) begin
        write_index <= (write_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      body_count <= body_count + (INDEX_WIDTH + 1)'(body_write) - (INDEX_WIDTH + 1)'(body_read);
    end
  end

endmodule
