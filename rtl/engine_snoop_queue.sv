// Snoop queue of one bank, in arrival order.
module engine_snoop_queue
  import banting_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      push,
  /* verilator lint_off UNUSEDSIGNAL */
  input  engine_message_t           push_message,  // the count fields go to the counters
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      pop,
  output logic                      head_valid,
  output logic                      head_kind,
  output logic [CORE_WIDTH-1:0]     head_target,
  output logic [LOCAL_ID_WIDTH-1:0] head_local_id,
  output logic [SET_WIDTH-1:0]      head_set,
  output logic [LINE_TAG_WIDTH-1:0] head_line_tag,
  output transaction_record_t       head_record
);

  typedef struct packed {
    logic                      kind;
    logic [CORE_WIDTH-1:0]     target;
    logic [LOCAL_ID_WIDTH-1:0] local_id;
    logic [SET_WIDTH-1:0]      set;
    logic [LINE_TAG_WIDTH-1:0] line_tag;
    transaction_record_t       record;
  } snoop_entry_t;

  localparam int POINTER_WIDTH = $clog2(SNOOP_FIFO_DEPTH);
  localparam int OCCUPANCY_WIDTH = $clog2(SNOOP_FIFO_DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [OCCUPANCY_WIDTH-1:0] occupancy;
  snoop_entry_t             incoming;
  snoop_entry_t [SNOOP_FIFO_DEPTH-1:0] entries;
  snoop_entry_t             head;

  // ENTRY FROM THE START MESSAGE
  assign incoming.kind = push_message.broadcast;
  assign incoming.target = push_message.target;
  assign incoming.local_id = push_message.local_id;
  assign incoming.set = push_message.set;
  assign incoming.line_tag = push_message.line_tag;
  assign incoming.record = push_message.record;

  // ENTRIES
  for (genvar index = 0; index < SNOOP_FIFO_DEPTH; index++) begin : g_entry
    logic         entry_clk;
    snoop_entry_t stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_pointer == POINTER_WIDTH'(index))),
      .reset(~rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entries[index] = stored;
  end

  // HEAD
  assign head = entries[read_pointer];
  assign head_valid = (occupancy != '0);
  assign head_kind = head.kind;
  assign head_target = head.target;
  assign head_local_id = head.local_id;
  assign head_set = head.set;
  assign head_line_tag = head.line_tag;
  assign head_record = head.record;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(SNOOP_FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(SNOOP_FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      occupancy <= occupancy + OCCUPANCY_WIDTH'(push) - OCCUPANCY_WIDTH'(pop);
    end
  end

endmodule
