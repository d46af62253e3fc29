// Egress queue of one response source, behind the port register of its partition link.
module egress_queue
  import banting_pkg::*;
#(
  parameter int DEPTH = BANK_RESPONSE_DEPTH
) (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,
  input  logic           in_valid,       // partition pin
  input  bank_response_t in_payload,     // partition pin
  output logic           arrived,
  output logic           head_valid,
  output bank_response_t head,
  input  logic           pop,
  output logic           credit          // partition pin
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int STORED_WIDTH = $clog2(DEPTH + 1);

  logic landing_valid;
  bank_response_t landing;
  bank_response_t entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [STORED_WIDTH-1:0] stored;
  logic stored_any;
  logic bypass;
  logic push;
  logic advance;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    landing <= in_payload;
  end

  assign arrived = landing_valid;

  // HEAD
  // With nothing stored the port register is the head, so a response that
  // finds the queue empty can leave in the next cycle.
  assign stored_any = (stored != '0);
  assign head_valid = stored_any | landing_valid;
  assign head = stored_any ? entry[read_pointer] : landing;

  assign bypass = pop & ~stored_any;
  assign push = landing_valid & ~bypass;
  assign advance = pop & stored_any;

  // ENTRIES
  // The source's credits bound the port register and the entries together
  // to DEPTH responses, so a push always finds a free entry.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    bank_response_t stored_response;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_WIDTH'(i)),
      .reset(~reset_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_response <= landing;
    end

    assign entry[i] = stored_response;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (advance) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + STORED_WIDTH'(push) - STORED_WIDTH'(advance);
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
