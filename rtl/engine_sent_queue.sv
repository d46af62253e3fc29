// Ids of the snoops on the snoop path, in the order they leave.
module engine_sent_queue
  import banting_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    push,
  input  logic [TXN_ID_WIDTH-1:0] push_id,
  input  logic                    pop,
  output logic [TXN_ID_WIDTH-1:0] head_id
);

  localparam int POINTER_WIDTH = $clog2(SNOOP_PATH_CREDITS);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [SNOOP_PATH_CREDITS-1:0][TXN_ID_WIDTH-1:0] entries;

  // ENTRIES
  // The path credits bound the snoops in flight, so the queue never overflows and a pop always finds an entry.
  for (genvar index = 0; index < SNOOP_PATH_CREDITS; index++) begin : g_entry
    logic                    entry_clk;
    logic [TXN_ID_WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_pointer == POINTER_WIDTH'(index))),
      .reset(~rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_id;
    end

    assign entries[index] = stored;
  end

  assign head_id = entries[read_pointer];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(SNOOP_PATH_CREDITS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(SNOOP_PATH_CREDITS - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

endmodule
